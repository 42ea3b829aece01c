# Detailed route setup

# Add a second set of Metal2 and Metal3 tracks halfway between the first.
# The memory pins sit off the cell grid, 0.5 um apart between obstructions,
# and on the cell tracks alone about 60 of them could not be reached without
# a spacing fault. Global routing keeps counting the cell tracks only.
foreach layer {Metal2 Metal3} {
  make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}

# Place the decoupling capacitors before routing. Placed later as fill,
# they broke Metal1 spacing (M1.b) beside the routed pins.
source [file join [file dirname [info script]] decap.tcl]
