# Setup slack into the sampler's first registers (mid_top, mid_bot) at the slow corner with ideal
# clocks, and the repair cells that placement put into their fan-in
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_FILE)
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"]
set_clock_latency -1.2 [get_pins -of_objects $srams -filter "name == A_CLK || name == A_BIST_CLK"]
estimate_parasitics -placement

# ENDPOINTS
set endpoints [get_pins -hierarchical -filter "direction == input" u_sampler.mid_top*/D]
set endpoints [concat $endpoints [get_pins -hierarchical -filter "direction == input" u_sampler.mid_bot*/D]]
if {[llength $endpoints] != 36} {
  error "steering: found [llength $endpoints] mid_top and mid_bot data pins, expected 36"
}
set worst 1e9
set worst_pin ""
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {$slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}

# REPAIR CELLS IN THE FAN-IN
# Placement's repair names its buffers after the fix; the synthesized cells keep their own names.
set cone [get_fanin -to $endpoints -flat -only_cells]
set repair 0
set by_kind [dict create]
foreach cell $cone {
  set name [get_full_name $cell]
  if {[regexp {^(fanout|rebuffer|load_slew|split|wire|max_cap|max_length)[0-9]+$} $name -> kind]} {
    incr repair
    dict incr by_kind $kind
  }
}
# The steering selects: one-hot registers from release 2.1 on, the last sideband stage before it
set selects [get_cells -quiet u_tiles.select_*]
if {[llength $selects] == 0} {
  set selects [get_cells -quiet {u_tiles.g_side[2].stage_data*}]
}
if {[llength $selects] == 0} {
  error "steering: no steering select registers found"
}
set select_path [find_timing_paths -from $selects -to $endpoints -path_delay max]
set select_slack [get_property [lindex $select_path 0] slack]
puts [format "steering: worst setup slack from the %d steering select registers %.3f ns" [llength $selects] $select_slack]
puts [format "steering: worst setup slack into mid_top and mid_bot %.3f ns at %s" $worst $worst_pin]
puts "steering: [llength $cone] cells in their fan-in, $repair of them repair cells ($by_kind)"
report_checks -path_delay max -to $worst_pin -fields {slew cap fanout} -digits 3
