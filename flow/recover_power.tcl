source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The views' RC corners: slow at maximum and fast at minimum capacitance. On the release 2.0 layout
# the slow corner read setup 0.09 ns below sign-off and fast hold as sign-off did, so the floors
# below hold at sign-off with room.
proc read_corner_parasitics {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set extracted $::env(RESULTS_DIR)/$name.spef
  write_spef $extracted
  foreach corner {slow fast} {
    set scaled $::env(RESULTS_DIR)/${name}_$corner.spef
    exec python3 $::env(SCALE_SPEF) --factor $::env(RC_SCALE_[string toupper $corner]) $extracted $scaled
    read_spef -corner $corner $scaled
    file delete $scaled
  }
  file delete $extracted
}

proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "power: %s, %s setup %.3f ns, hold %.3f ns" $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
}

# Master and location of every instance
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Legalizes the cells changed since STATES and routes their nets again, in the session of
# global_route -start_incremental that the caller opened
proc route_changes {states} {
  detailed_placement
  check_placement -verbose
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $states $name] && [dict get $states $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_power_drc.rpt -verbose 1
  puts "power: [dict size $touched] nets routed again"
}

read_corner_parasitics 5_4_before
report_corners before
report_power -corner slow

# RECOVERY
set setup_floor 0.1
set hold_margin 0.05
set start [cell_states]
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
if {[sta::worst_slack -min -scene slow] < $hold_margin || [sta::worst_slack -min -scene fast] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}
route_changes $start
read_corner_parasitics 5_4_routed
report_corners routed

# SETUP ON THE NEW WIRES
# Routing the changed nets again took 25 to 50 ps from the recovered paths. Those that fall under
# the floor get their cells back.
set round 0
while {[sta::worst_slack -max -scene slow] < $setup_floor && $round < 3} {
  incr round
  set states [cell_states]
  global_route -start_incremental
  repair_timing -setup -setup_margin [expr {$setup_floor + 0.01}] -verbose
  route_changes $states
  read_corner_parasitics 5_4_round$round
  report_corners "round $round"
}

# SLEW ON THE NEW WIRES
# Where the global route's repair is left out (the compact outline), a slew over the limit can stand
# on the extracted wires. It is repaired here, on the views' RC corners.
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

if {[info exists ::env(ROUTED_DESIGN_REPAIR)] && $::env(ROUTED_DESIGN_REPAIR)} {
  set states [cell_states]
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  puts "power: [long_port_buffers 500 [[ord::get_db] findMaster sg13g2_buf_8]] port buffers on long nets upsized"
  route_changes $states
  read_corner_parasitics 5_4_design
  report_corners "slew repair"
}

filler_placement $::env(FILL_CELLS)
check_placement
if {![design_is_routed]} {
  error "the recovered design has unrouted nets"
}

# CHANGED CELLS
set report [open $::env(REPORTS_DIR)/5_4_power_cells.txt w]
set smaller 0
set larger 0
set same 0
set added 0
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  if {![dict exists $start $name]} {
    puts $report "$name added [$master getName]"
    incr added
    continue
  }
  set old [lindex [dict get $start $name] 0]
  if {$old eq [$master getName]} {
    continue
  }
  puts $report "$name $old [$master getName]"
  set old_width [[[ord::get_db] findMaster $old] getWidth]
  if {[$master getWidth] < $old_width} {
    incr smaller
  } elseif {[$master getWidth] > $old_width} {
    incr larger
  } else {
    incr same
  }
}
set block [ord::get_db_block]
dict for {name state} $start {
  if {[$block findInst $name] eq "NULL" && ![[[ord::get_db] findMaster [lindex $state 0]] isFiller]} {
    puts $report "$name removed [lindex $state 0]"
    incr removed
  }
}
close $report
puts "power: $smaller cells downsized, $larger upsized, $same of the same width, $added added, $removed removed"

# CHECK
report_power -corner slow
if {[sta::worst_slack -max -scene slow] < $setup_floor} {
  error "setup slack at slow is under $setup_floor ns after power recovery"
}
foreach corner {slow fast} {
  if {[sta::worst_slack -min -scene $corner] < 0} {
    error "hold fails at $corner after power recovery"
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_4_power.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_power.sdc
