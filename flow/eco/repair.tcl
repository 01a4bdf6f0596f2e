source [file dirname [info script]]/common.tcl
eco_read_libraries
read_db $::env(ECO_INPUT)
eco_read_constraints
eco_read_start_map
eco_read_start_nets
set block [eco_block]
set_max_fanout $::eco_fanout [current_design]

proc figures {when} {
  foreach corner {slow fast} {
    eco_note "$when: $corner setup WNS [format %.3f [sta::worst_slack -max -scene $corner]] ns, hold WNS [format %.3f [sta::worst_slack -min -scene $corner]] ns"
  }
  eco_note "$when: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout violations"
}

# REPAIRABLE NETS
# Only nets that the change made or touched may take buffers. Every cell of release 1.0, every
# other net and the clock nets are dont_touch for the repair, and get their own marks back after it.
set held_nets {}
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  set new [expr {![dict exists $::eco_start_nets $name]}]
  if {!$new && [dict get $::eco_start_nets $name] ne [eco_net_pins $net]} {
    set new 1
  }
  if {$new && [$net getSigType] eq "SIGNAL"} {
    incr touched
    continue
  }
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_insts {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[eco_is_start $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
eco_note "$touched new or touched signal nets are open to repair"

# PARASITICS FROM THE GLOBAL ROUTE
source $::env(ECO_FASTROUTE_TCL)
global_route
estimate_parasitics -global_routing
figures before

# REPAIR
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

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
foreach object [concat $held_nets $held_insts] {
  $object setDoNotTouch 0
}
eco_check_start

global_route
estimate_parasitics -global_routing
figures after
eco_write
