foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells and macros, without the supply grid and tracks. Cells under a pixel
# tall are not drawn, so the width keeps a row above one pixel.
set options {}
foreach {control value} {Nets/Power false Nets/Ground false Tracks/* false} {
  lappend options -display_option [list $control $value]
}
save_image -width 1600 {*}$options $::env(IMAGE)
