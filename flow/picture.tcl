# Draws a DEF to a PNG: openroad -exit picture.tcl with DEF_FILE, IMAGE_FILE and the LEF list in LEF_FILES
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width 800 $::env(IMAGE_FILE)
