# SETUP REPAIR ON A TRIAL TREE
# Builds the clock tree on a copy of the placed design with the flow's own arguments, repairs the
# failing setup paths there by sizing alone, and writes the new masters. The copy is thrown away.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRIAL_DB_NAME) 2_floorplan.sdc
# The tree is chosen on its own estimates here (flow/pre_cts.tcl)
set ::tree_choice_estimates_only 1
source $::env(LAYOUT_DIR)/pre_cts.tcl
set_dont_use $::env(DONT_USE_CELLS)
repair_clock_inverters
clock_tree_synthesis {*}$::env(TRIAL_TREE_ARGS)

set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
puts [format "trial tree: setup %.3f ns before repair" [sta::worst_slack -max]]

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  {*}$::env(REPAIR_OPTIONS) -verbose
puts [format "trial tree: setup %.3f ns after repair" [sta::worst_slack -max]]

# The few-cells repair changes one or a few cells at a time and keeps a change only where it times
# better. Where the placement misses by far on many ends at once, as the full outline's did on the
# fit engine's corrected program (-0.90 ns on 736 ends: the sampler's interpolation behind the
# tile buffer's capture registers, and the fit core's instruction register into its register
# file), no single change times better and it sizes nothing. If the placement is then still more
# than 5% of the period short, a repair that only sizes cells up, with no buffers (which would not
# carry over) and no cell sized down, takes over.
set period [get_property [get_clocks clk] period]
if {[sta::worst_slack -max] < -0.05 * $period} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_buffering -skip_size_down -verbose
  puts [format "trial tree: setup %.3f ns after sizing up" [sta::worst_slack -max]]
}

# Only a new master carries over to the placed design, which has no tree
set out [open $::env(TRIAL_SIZES_FILE) w]
set count 0
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    puts $out "$name [[$inst getMaster] getName]"
    incr count
  }
}
close $out
puts "trial tree: $count cells resized"
