source $::env(LAYOUT_DIR)/place_latency.tcl

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
