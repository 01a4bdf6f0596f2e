source $::env(LAYOUT_DIR)/unchain_resets.tcl
source $::env(LAYOUT_DIR)/scan_stitch.tcl
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
