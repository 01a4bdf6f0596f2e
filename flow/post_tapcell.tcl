source $::env(LAYOUT_DIR)/sram_edge.tcl
source $::env(LAYOUT_DIR)/place_channels.tcl
source $::env(LAYOUT_DIR)/place_slices.tcl
