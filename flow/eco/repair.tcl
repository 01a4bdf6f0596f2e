source [file dirname [info script]]/common.tcl
eco_read_libraries
read_db $::env(ECO_INPUT)
eco_read_constraints
eco_read_start_map
eco_read_start_nets
set block [eco_block]
set_max_fanout $::eco_fanout [current_design]

# REPAIRABLE NETS
set held [eco_hold_for_repair]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# PARASITICS FROM THE GLOBAL ROUTE
source $::env(ECO_FASTROUTE_TCL)
global_route
estimate_parasitics -global_routing
eco_figures before

# REPAIR
set locked [eco_lock_placed]
repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)
repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
set kinds [dict create]
foreach inst $added {
  dict incr kinds [[$inst getMaster] getName]
}
eco_note "repair added [llength $added] cells: $kinds"
if {[llength $added]} {
  eco_legalize $added
}
foreach {object mark} $held {
  $object setDoNotTouch $mark
}
eco_check_start

global_route
estimate_parasitics -global_routing
eco_figures after
eco_write
