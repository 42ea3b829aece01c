# Cut resistances of the technology LEF

# The platform's RC settings, saved in the database by every stage, give each
# via a tenth of the resistance that the kit states, and the extraction takes
# via resistance from the database.
set layer ""
set type ""
set channel [open $::env(TECH_LEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set type ""
  } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> word]} {
    set type $word
  } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "Cut layer $layer: $ohms ohm"
  }
}
close $channel
