# One corner a session, as sign-off times it
set corner $::env(CORNER)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
# A database keeps the clock nets' layer choice, which a DEF loses, so stage reports before
# routing read the database.
if {[file extension $::env(LAYOUT_FILE)] eq ".odb"} {
  read_db $::env(LAYOUT_FILE)
} else {
  read_def $::env(LAYOUT_FILE)
}
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
if {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
  set ::CLK_PERIOD $::env(CLK_PERIOD)
}
read_sdc $::env(SDC_FILE)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# TRIAL TREE
# Ideal clocks hide what the clock gates cost: two registers behind different gates share the tree
# only down to the first gate that they have in common, and the 5% derate then takes both
# branches below it. A placed design is therefore also timed on a tree built in this session
# with the flow's own arguments, which is not written back.
set trial_tree [expr {!$::clock_tree_built && [info exists ::env(TRIAL_TREE_ARGS)] && $::env(TRIAL_TREE_ARGS) ne ""}]
if {$trial_tree} {
  # The tree is chosen on its own estimates here (flow/pre_cts.tcl)
  set ::tree_choice_estimates_only 1
  source $::env(PRE_CTS_FILE)
  estimate_parasitics -placement
  repair_clock_inverters
  clock_tree_synthesis {*}$::env(TRIAL_TREE_ARGS)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

# The clock tree will clock the SRAMs 1.2 ns ahead of the flops. Before the tree the clocks are
# ideal, so that advance is given as a latency on the SRAM clock pins to read the SRAM paths fairly.
if {!$::clock_tree_built} {
  set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"]
  set_clock_latency -1.2 [get_pins -of_objects $srams -filter "name == A_CLK || name == A_BIST_CLK"]
}

# PARASITICS: empty for placement estimates, "extract" for a routed database, or a SPEF file
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : ""}]
if {$parasitics eq "extract"} {
  # The timer sees extracted wires only once they come back through a SPEF file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  file mkdir $::env(REPORT_DIR)
  write_spef $::env(REPORT_DIR)/extracted_$::env(CORNER).spef
  read_spef $::env(REPORT_DIR)/extracted_$::env(CORNER).spef
} elseif {$parasitics ne ""} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

set out $::env(REPORT_DIR)
file mkdir $out
set summary [open $out/summary_$corner.txt w]
puts $summary "$corner setup WNS [format %.3f [expr {[sta::worst_slack -max]}]] ns"
puts $summary "$corner setup TNS [format %.3f [expr {[sta::total_negative_slack -max]}]] ns"
puts $summary "$corner setup violations [sta::endpoint_violation_count max]"
puts $summary "$corner hold WNS [format %.3f [expr {[sta::worst_slack -min]}]] ns"
puts $summary "$corner hold TNS [format %.3f [expr {[sta::total_negative_slack -min]}]] ns"
close $summary

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 3 > $out/setup_$corner.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $out/hold_$corner.rpt
# Launch and capture clock paths of the worst clk paths, for the run records
report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 3 > $out/clock_paths_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_$corner.rpt
if {$::clock_tree_built} {
  report_clock_skew > $out/skew_$corner.rpt
}
