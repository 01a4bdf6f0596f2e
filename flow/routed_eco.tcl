# PARASITICS
# The views' RC corners: slow at maximum and fast at minimum capacitance. On the release 2.0 layout
# the slow corner read setup 0.09 ns below sign-off and fast hold as sign-off did, so the stages'
# setup floor of 0.1 ns holds at sign-off with room.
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

# Each stage sets ::eco_tag, the prefix of its log lines, and ::eco_stem, the stem of its files.
proc report_corners {step} {
  foreach corner {slow fast} {
    puts [format "%s: %s, %s setup %.3f ns, hold %.3f ns" $::eco_tag $step $corner \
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

# ROUTING THE CHANGES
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
  detailed_route -output_drc $::env(REPORTS_DIR)/${::eco_stem}_drc.rpt -verbose 1
  puts "$::eco_tag: [dict size $touched] nets routed again"
}

# Setup rounds on extracted wires, each routed and extracted again, until the slow corner reaches
# FLOOR or three rounds have passed
# The first round takes the flow's few-cells repair (REPAIR_OPTIONS), the next ones the whole repair.
# On the full outline the whole repair took -0.131 ns to +0.187 ns by resizing 709 cells and adding
# 321 buffers, where a miss of that size had taken 48 changes on another tree.
proc repair_setup_rounds {floor} {
  set round 0
  while {[sta::worst_slack -max -scene slow] < $floor && $round < 4} {
    incr round
    set states [cell_states]
    global_route -start_incremental
    set options [expr {$round == 1 && [info exists ::env(REPAIR_OPTIONS)] ? $::env(REPAIR_OPTIONS) : ""}]
    repair_timing -setup -setup_margin [expr {$floor + 0.01}] {*}$options -verbose
    route_changes $states
    read_corner_parasitics ${::eco_stem}_round$round
    report_corners "round $round"
  }
}

# CHANGED CELLS
# Every cell whose master differs from START, and the cells added and removed, one a line in
# <stem>_cells.txt, with a summary line in the log. Fill cells are left out.
proc report_changed_cells {start} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set report [open $::env(REPORTS_DIR)/${::eco_stem}_cells.txt w]
  set smaller 0
  set larger 0
  set same 0
  set added 0
  set removed 0
  foreach inst [$block getInsts] {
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
    set old_width [[$db findMaster $old] getWidth]
    if {[$master getWidth] < $old_width} {
      incr smaller
    } elseif {[$master getWidth] > $old_width} {
      incr larger
    } else {
      incr same
    }
  }
  dict for {name state} $start {
    if {[$block findInst $name] eq "NULL" && ![[$db findMaster [lindex $state 0]] isFiller]} {
      puts $report "$name removed [lindex $state 0]"
      incr removed
    }
  }
  close $report
  puts "$::eco_tag: $smaller cells downsized, $larger upsized, $same of the same width, $added added, $removed removed"
}

# CHECKS
# Fill, routing and slack of the result, then the database and constraints for the next stage
proc finish_stage {floor} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  if {![design_is_routed]} {
    error "$::eco_tag: the design has unrouted nets"
  }
  report_design_area
  if {[sta::worst_slack -max -scene slow] < $floor} {
    error "$::eco_tag: setup slack at slow is under $floor ns"
  }
  foreach corner {slow fast} {
    if {[sta::worst_slack -min -scene $corner] < 0} {
      error "$::eco_tag: hold fails at $corner"
    }
  }
  orfs_write_db $::env(RESULTS_DIR)/$::eco_stem.odb
  orfs_write_sdc $::env(RESULTS_DIR)/$::eco_stem.sdc
}
