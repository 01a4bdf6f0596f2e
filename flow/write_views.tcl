# One corner a session: with several corners loaded, a timing model takes the slow corner's
# clock-to-output into the fast one.
set corner $::env(CORNER)
set out $::env(VIEW_DIR)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_FILE)

# The views' SDC has no set_driving_cell, because a driver from the slow library would be
# counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# The model carries the tree's own latency, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tusker_cge_$corner $out/tusker_cge_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(WORK_DIR)/tusker_cge_abstract.lef

  # Fill cells hold no devices, so both netlists leave them out and keep the antenna diodes
  write_verilog -remove_cells $::env(FILL_MASTERS) $out/tusker_cge.v
  write_verilog -include_pwr_gnd -remove_cells $::env(FILL_MASTERS) $out/tusker_cge_pwr.v
}
