foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_FILE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES_FILE)
write_spef $::env(SPEF_FILE)
