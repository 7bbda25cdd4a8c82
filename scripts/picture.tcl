foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells and macros only, without the supply grid and routing layers.
set options {}
foreach {control value} {Nets/Power false Nets/Ground false Tracks/* false} {
  lappend options -display_option [list $control $value]
}
save_image -width 1200 {*}$options $::env(IMAGE)
