foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Shape Types/Pins/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 1200 $::env(IMAGE)
