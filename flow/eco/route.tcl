source [file dirname [info script]]/common.tcl
read_db $::env(ECO_INPUT)
source $::env(ECO_FASTROUTE_TCL)
eco_read_start_map
eco_read_start_nets
set block [eco_block]
set folder [file dirname $::env(ECO_OUTPUT)]

proc route_nets {folder round} {
  detailed_route -output_drc $folder/drc_$round.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 0
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $folder/antenna_$round.rpt]
  eco_note "detailed route $round: $violations violations, $antennas antenna violations"
  return $antennas
}

# GLOBAL ROUTE
# A net that lost a pin, or whose pin moved, loses its wire and is laid anew. A net that only
# gained pins keeps its wire, which the router extends: laid anew, the clk trunk
# clknet_1_0__f_clk came back with 2.6 times its resistance and put the SRAM clocks 0.35 ns late.
global_route -start_incremental
set destroyed 0
set extended 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ![dict exists $::eco_start_nets $name]} {
    continue
  }
  set before [dict get $::eco_start_nets $name]
  set after [eco_net_pins $net]
  if {$before eq $after} {
    continue
  }
  set lost 0
  foreach pin $before {
    if {$pin ni $after} {
      set lost 1
      break
    }
  }
  if {!$lost} {
    incr extended
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file $folder/congestion.rpt
eco_note "$destroyed nets of release 1.0 routed anew, $extended extended"

# DETAILED ROUTE AND ANTENNAS
# Diodes go in with every placed cell locked, so that no cell of release 1.0 moves for them
set round 0
set antennas [route_nets $folder $round]
while {$antennas && $round < $::env(ECO_ANTENNA_ROUNDS)} {
  incr round
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  repair_antennas $::env(ECO_DIODE) -iterations 1
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set antennas [route_nets $folder $round]
}
eco_check_start
if {[detailed_route_num_drvs]} {
  error "[detailed_route_num_drvs] routing violations are left"
}
eco_write
