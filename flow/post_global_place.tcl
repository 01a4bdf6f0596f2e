source $::env(LAYOUT_DIR)/place_clock_gates.tcl
source $::env(LAYOUT_DIR)/rebuild_trees.tcl
source $::env(LAYOUT_DIR)/scan_stitch.tcl
source $::env(LAYOUT_DIR)/port_buffers.tcl
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
