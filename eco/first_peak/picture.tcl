# First-peak ECO pictures

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole layout, and the gate unit of lane 1 under its gate memory
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 800 {*}$options $::env(PICTURE_FILE)
save_image -width 800 -area $::env(PICTURE_AREA) {*}$options $::env(PICTURE_DETAIL)
