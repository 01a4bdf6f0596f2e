source $::env(COMPACT_DIR)/sram_edge.tcl
source $::env(COMPACT_DIR)/place_channels.tcl
source $::env(LAYOUT_DIR)/place_slices.tcl
source $::env(LAYOUT_DIR)/place_ports.tcl
source $::env(LAYOUT_DIR)/place_mbist.tcl
source $::env(LAYOUT_DIR)/place_spares.tcl
write_def $::env(RESULTS_DIR)/2_floorplan.def
