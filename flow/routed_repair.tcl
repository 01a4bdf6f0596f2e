source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set ::eco_tag repair
set ::eco_stem 5_4_repair
source $::env(LAYOUT_DIR)/routed_eco.tcl

read_corner_parasitics 5_4_before
report_corners before

set setup_floor 0.1
set start [cell_states]
remove_fillers

# SETUP ON EXTRACTED WIRES
# Neither outline repairs at global route, and the slow corner read -0.117 ns here on the full
# outline and -0.007 ns on the compact with the release 4.0 netlist.
repair_setup_rounds $setup_floor

# SLEW ON EXTRACTED WIRES
# Port buffers are dont_touch, so the repair leaves them. One that drives more than 500 um of net
# (bounding box half perimeter) takes the size of the tree buffers: the compact's test_mode buffer,
# a buf_2, reached its reset bypass mux 1.1 mm away at 0.755 ns at sign-off's slow corner.
proc long_port_buffers {limit master} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match port_buffer_* [$inst getName]] || [$inst getMaster] eq $master} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > [ord::microns_to_dbu $limit]} {
      $inst setDoNotTouch 0
      $inst swapMaster $master
      $inst setDoNotTouch 1
      incr count
    }
  }
  return $count
}

set states [cell_states]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
puts "repair: [long_port_buffers 500 [[ord::get_db] findMaster sg13g2_buf_8]] port buffers on long nets upsized"
route_changes $states
read_corner_parasitics 5_4_design
report_corners "slew repair"

# Rerouting the slew repair's nets can take the setup slack back under the floor: on the full
# outline with the fit engine's corrected program it fell from 0.101 ns after the setup rounds to
# 0.066 ns. The setup rounds then run again on the new wires.
repair_setup_rounds $setup_floor

report_changed_cells $start
finish_stage $setup_floor
