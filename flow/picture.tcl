# Draws a DEF to a PNG: openroad -exit picture.tcl with DEF_FILE, IMAGE_FILE and the LEF list in LEF_FILES
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Layers/Metal2" visible false
gui::set_display_controls "Layers/Metal3" visible false
gui::set_display_controls "Layers/Metal4" visible false
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
  foreach pattern $::env(IMAGE_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
  }
}
save_image -width 1600 $::env(IMAGE_FILE)
