source [file dirname [info script]]/common.tcl
eco_read_libraries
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
# REPAIR ON EXTRACTED WIRES
# The tool settings name the routed repair, where the router has one. It extracts with the
# technology LEF's via resistance, and the database gets the platform's values back after it.
proc routed_repair {folder} {
  set block [eco_block]
  set held [eco_hold_for_repair]
  set locked [eco_lock_placed]
  set before [llength [$block getInsts]]
  eco_lef_via_resistance
  source $::env(ECO_ROUTED_REPAIR_TCL)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach {object mark} $held {
    $object setDoNotTouch $mark
  }
  source $::env(LAYER_PARASITICS_FILE)
  eco_note "routed repair added [expr {[llength [$block getInsts]] - $before}] cells"
  check_placement
  set antennas [check_antennas -report_file $folder/antenna_repaired.rpt]
  if {$antennas} {
    error "$antennas antenna violations after the routed repair"
  }
}

eco_read_constraints
eco_read_start_wires
set_max_fanout $::eco_fanout [current_design]
if {$::env(ECO_ROUTED_REPAIR_TCL) ne ""} {
  routed_repair $folder
}

# SRAM CLOCK TRIM
# New wires beside the clock tree add coupling and new pins, and on the BIST patch they made the
# 1.0 flops' clock 55 ps later, which no estimate before routing showed. The SRAM advance is
# measured here as the report measures it, on the extracted slow corner. An SRAM clock net that
# stands more than ECO_SRAM_ADVANCE_MAX ns ahead gets a slower buffer of its own: a smaller master
# where the buffer is new, or a new stage in front of its SRAM pins where the driver is 1.0's.
proc slow_parasitics {folder} {
  eco_lef_via_resistance
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $folder/trim.spef
  exec python3 $::env(ECO_SCALE_SPEF) --factor $::env(ECO_RC_SCALE_SLOW) $folder/trim.spef $folder/trim_slow.spef
  read_spef -corner slow $folder/trim_slow.spef
  source $::env(LAYER_PARASITICS_FILE)
}

proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

set masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set trim_index 0
for {set round 1} {$round <= 3} {incr round} {
  slow_parasitics $folder
  set mean [mean_clock_arrival clk slow]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::eco_sram_master} {
      set advance [expr {$mean - [slow_arrival [$inst getName]/A_CLK]}]
      set net [[$inst findITerm A_CLK] getNet]
      if {![dict exists $nets $net] || $advance > [dict get $nets $net]} {
        dict set nets $net $advance
      }
    }
  }
  set changed {}
  dict for {net advance} $nets {
    if {$advance <= $::env(ECO_SRAM_ADVANCE_MAX)} {
      continue
    }
    set driver [[eco_driver $net] getInst]
    set master [[$driver getMaster] getName]
    if {![eco_is_start $driver] && [lsearch -exact $masters $master] < [llength $masters] - 1} {
      set smaller [lindex $masters [expr {[lsearch -exact $masters $master] + 1}]]
      $driver swapMaster [[ord::get_db] findMaster $smaller]
      eco_note "round $round: [$net getName] [format %.3f $advance] ns ahead, [$driver getName] now $smaller"
      lappend changed $net [[$driver findITerm A] getNet]
    } elseif {[eco_is_start $driver]} {
      set name "clkbuf_eco_trim_$trim_index"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
      set output [odb::dbNet_create $block "clknet_eco_trim_$trim_index"]
      $output setSigType CLOCK
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          eco_reconnect $iterm $output
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      dict set ::eco_where $name [$driver getLocation]
      eco_legalize [list $buffer]
      eco_note "round $round: [$net getName] [format %.3f $advance] ns ahead, $name (sg13g2_buf_16) in front of its SRAMs"
      lappend changed $net $output
      incr trim_index
    }
  }
  if {![llength $changed]} {
    break
  }
  global_route -start_incremental
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_nets $folder trim_$round
}

# LIMITS AT THE SLOW CORNER
# New wires beside nets of release 1.0 add coupling: one 1.0 net that kept its route went from
# 240 to 301 fF at the slow corner, over the limit of 300, and the routed repair, which extracts
# at nominal capacitance, saw no breach. A net over a capacitance or slew limit at the slow
# corner gets a buffer at the centre of its farther half of loads.
slow_parasitics $folder
set over [dict create]
foreach check {-max_capacitance -max_slew} {
  with_output_to_variable text {report_check_types $check -violators -scene slow}
  foreach line [split $text "\n"] {
    if {[string match *VIOLATED* $line]} {
      set pin [get_pins -quiet [lindex $line 0]]
      if {[llength $pin]} {
        dict set over [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
}
set split 0
set changed {}
foreach name [dict keys $over] {
  set net [$block findNet $name]
  set driver [eco_driver $net]
  if {$net eq "NULL" || $driver eq "" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set from [eco_pin_xy $driver]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list [eco_distance $from [eco_pin_xy $iterm]] $iterm]
    }
  }
  if {[llength $loads] < 2} {
    set far [lmap load $loads {lindex $load 1}]
  } else {
    set far [lmap load [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end] {lindex $load 1}]
  }
  set xs [lmap iterm $far {lindex [eco_pin_xy $iterm] 0}]
  set ys [lmap iterm $far {lindex [eco_pin_xy $iterm] 1}]
  set xy [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / [eco_dbu]}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / [eco_dbu]}]]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set before [lmap inst [$block getInsts] {if {![string match eco_limit_buffer* [$inst getName]]} continue; set inst}]
  insert_buffer -buffer_cell $::env(ECO_LIMIT_BUFFER) -load_pins [lmap iterm $far {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] -location $xy \
    -buffer_name eco_limit_buffer -net_name eco_limit_net
  $net setDoNotTouch $held
  foreach inst [$block getInsts] {
    if {[string match eco_limit_buffer* [$inst getName]] && $inst ni $before} {
      set buffer $inst
    }
  }
  eco_legalize [list $buffer]
  lappend changed $net [[$buffer findITerm X] getNet]
  eco_note "[$net getName] over a limit at the slow corner: [$buffer getName] takes [llength $far] of its loads"
  incr split
}
if {$split} {
  global_route -start_incremental
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_nets $folder limits
}
file delete $folder/trim.spef $folder/trim_slow.spef

eco_check_start
if {[detailed_route_num_drvs]} {
  error "[detailed_route_num_drvs] routing violations are left"
}
eco_write
