source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_repair.odb 5_4_repair.sdc
set_propagated_clock [all_clocks]

set ::eco_tag power
set ::eco_stem 5_5_power
source $::env(LAYOUT_DIR)/routed_eco.tcl

read_corner_parasitics 5_5_before
report_corners before
report_power -corner slow

# RECOVERY
set setup_floor 0.1
set hold_margin 0.05
set start [cell_states]
# The recovery runs in a trial. The attempts that the repair takes back leave the nets that they
# changed without their detailed wires, and routing those again cost the full outline 40 ps with
# the fit engine's corrected program where no change was kept (0.108 ns before, 0.070 ns after,
# and then 3,837 nets of setup repair). A recovery that keeps no change is therefore taken back
# whole, wires and fillers included, and the stage leaves the design as it came.
source $::env(TRIALS_TCL)
trial_begin
remove_fillers
set unfilled [cell_states]

global_route -start_incremental
# No cell may grow: the recovery otherwise upsized about 300 cells to pay for its downsizing.
# The repair takes itself back whole where it ends under its margin, or under the slack it
# started from, and it ends a few ps either side of the margin. Margins from the highest down
# are tried until one is kept.
set_opt_config -limit_sizing_area 1.0
foreach aim {0.05 0.025 0.01} {
  repair_timing -recover_power 100 -setup_margin [expr {$setup_floor + $aim}] -verbose
  if {[cell_states] ne $unfilled} {
    break
  }
}
reset_opt_config -limit_sizing_area
if {[cell_states] eq $unfilled} {
  global_route -end_incremental
  trial_undo
  puts "power: the recovery kept no change and is taken back"
  report_corners "taken back"
} else {
  trial_keep
  if {[sta::worst_slack -min -scene slow] < $hold_margin || [sta::worst_slack -min -scene fast] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
  route_changes $start
  read_corner_parasitics 5_5_routed
  report_corners routed

  # SETUP ON THE NEW WIRES
  # Routing the changed nets again took 25 to 50 ps from the recovered paths. Those that fall under
  # the floor get their cells back.
  repair_setup_rounds $setup_floor

  # SLEW ON THE NEW WIRES
  # Routing the changed nets again can take a net a longer way, and no later stage repairs slew: one
  # buf_1 net of the full outline reached 0.956 ns at sign-off, over the 0.74 ns limit. Such a
  # driver is sized up again here.
  set states [cell_states]
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  route_changes $states
  read_corner_parasitics 5_5_design
  report_corners "slew repair"
}

# CLOCK SKEW
# Every change above may route clock nets again, so the skew is trimmed last
source $::env(LAYOUT_DIR)/clock_skew.tcl
trim_clock_skew [expr {$::env(CLOCK_SKEW_LIMIT) - $::env(CLOCK_SKEW_MARGIN)}] $::env(CLOCK_SKEW_SLEW) $setup_floor \
  $hold_margin

report_changed_cells $start
report_power -corner slow
finish_stage $setup_floor
