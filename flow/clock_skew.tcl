# CLOCK SKEW ON EXTRACTED WIRES
# The tree builder balances on the placement's estimates, and routing adds 0.05 to 0.13 ns to the
# registers' clock arrivals, most on the long branches. On release 4.2's compact layout sign-off
# read a spread of 0.182 ns, and 40 registers on 12 drivers, 8 of them clock gates with no buffer
# below, lay more than 0.151 ns before the latest. The early branches are delayed here, after the
# last change that routes clock nets again. A buffer or inverter driver is sized down first, since
# a smaller cell draws less at full rate. A driver with no smaller size, a clock gate for one, gets
# a buffer below it, inside its gated branch, where the timer foretells that its registers then
# stay below the latest. The latest register before the trim stays the reference, since a bound
# that followed a delayed branch past it would set every other branch early. Clock slew at the
# registers is held to a limit at slow: sign-off holds clock pins to 150 ps at the typical corner,
# and a leaf driver sized down with eight registers on it reached 233 ps there.

proc clock_register_pins {clock} {
  set pins {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne [get_name $clock]} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc pin_arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc clock_spread {clock} {
  set arrivals [lsort -real [pin_arrivals [clock_register_pins $clock]]]
  if {![llength $arrivals]} {
    return 0.0
  }
  return [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
}

# The instance that drives the clock pin of PIN's register
proc clock_pin_driver {pin} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "skew: no driver on the clock net of [get_full_name $pin]"
}

# The input pins on DRIVER's output net
proc driven_pins {driver} {
  set pins {}
  foreach output [$driver getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# The next buffer or inverter of the same kind STEP sizes up (1) or down (-1), or "" where there is
# none
proc next_master {master step} {
  if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} [$master getName] -> family size]} {
    return ""
  }
  set sizes {1 2 4 8 16}
  set index [expr {[lsearch $sizes $size] + $step}]
  if {$index < 0 || $index >= [llength $sizes]} {
    return ""
  }
  return [[ord::get_db] findMaster ${family}_[lindex $sizes $index]]
}

proc worst_slew {pins} {
  return [tcl::mathfunc::max 0.0 {*}[lmap pin $pins {get_property $pin slew_max}]]
}

# A buffer between DRIVER's output and the registers that it clocks
proc insert_delay_buffer {driver master} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst skew_delay_$index] ne "NULL"} {
    incr index
  }
  set name skew_delay_$index
  set touch [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  set output [driver_output $driver]
  set net [$output getNet]
  set below [odb::dbNet_create $block ${name}_net]
  $below setSigType CLOCK
  set buffer [odb::dbInst_create $block $master $name]
  $output disconnect
  $output connect $below
  [$buffer findITerm A] connect $below
  [$buffer findITerm X] connect $net
  lassign [$driver getLocation] x y
  $buffer setOrient [$driver getOrient]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $driver setDoNotTouch $touch
  return $buffer
}

proc remove_delay_buffer {driver buffer} {
  set touch [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  set output [driver_output $driver]
  set below [$output getNet]
  set net [[$buffer findITerm X] getNet]
  [$buffer findITerm X] disconnect
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $buffer
  $output disconnect
  $output connect $net
  odb::dbNet_destroy $below
  $driver setDoNotTouch $touch
}

proc driver_output {driver} {
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "skew: [$driver getName] drives no net"
}

# The timer's view of a group of registers: earliest and latest arrival and worst slew
proc group_times {sinks} {
  set times [pin_arrivals $sinks]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [worst_slew $sinks]]
}

# CORRECTIONS
# A driver that an earlier round changed is sized up one step where its registers' slew is over
# SLEW_LIMIT or where they now lie past their clock's reference latest (LATEST, by clock name). Routing alters what the round
# foretold on the wires before it (10 to 15 ps later on a new buffer's registers).
proc correct_trimmed {latest slew_limit} {
  set changed 0
  dict for {name _} $::skew_trimmed {
    set driver [[ord::get_db_block] findInst $name]
    set sinks [driven_pins $driver]
    set clock [get_name [lindex [get_property [lindex $sinks 0] clocks] 0]]
    lassign [group_times $sinks] first last slew
    if {$slew <= $slew_limit && $last <= [dict get $latest $clock]} {
      continue
    }
    set master [$driver getMaster]
    set larger [next_master $master 1]
    if {$larger ne ""} {
      $driver swapMaster $larger
      puts [format "skew: %s sized %s to %s again" $name [$master getName] [$larger getName]]
      incr changed
    }
  }
  return $changed
}

# EARLY BRANCHES
# Registers before BOUND are early. A driver is sized down step by step while its registers stay
# at or below CEILING and within SLEW_LIMIT, until they reach the bound. Where they still do not,
# the driver gets the smallest buffer below it that the timer foretells to bring them to the bound
# within the ceiling and the slew limit, the foretelling being short by up to ALLOWANCE. A delay
# buffer of this trim gets none below it. Returns the number of drivers changed.
proc delay_early_branches {clock bound ceiling slew_limit allowance} {
  set groups [dict create]
  foreach pin [clock_register_pins $clock] arrival [pin_arrivals [clock_register_pins $clock]] {
    if {$arrival < $bound} {
      dict set groups [[clock_pin_driver $pin] getName] 1
    }
  }
  set changed 0
  dict for {name _} $groups {
    set driver [[ord::get_db_block] findInst $name]
    set sinks [driven_pins $driver]
    set original [$driver getMaster]
    set kept $original
    set master [next_master $original -1]
    while {$master ne ""} {
      $driver swapMaster $master
      lassign [group_times $sinks] first last slew
      if {$last > $ceiling || $slew > $slew_limit} {
        break
      }
      set kept $master
      if {$first >= $bound} {
        break
      }
      set master [next_master $master -1]
    }
    $driver swapMaster $kept
    lassign [group_times $sinks] first last slew
    set action ""
    if {$first < $bound && ![string match skew_delay_* $name]} {
      set buffer [insert_delay_buffer $driver [[ord::get_db] findMaster sg13g2_buf_1]]
      set chosen ""
      foreach size {1 2 4} {
        $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
        lassign [group_times $sinks] first last slew
        if {$first >= $bound && $last + $allowance <= $ceiling && $slew <= $slew_limit} {
          set chosen sg13g2_buf_$size
          break
        }
      }
      if {$chosen ne ""} {
        $buffer swapMaster [[ord::get_db] findMaster $chosen]
        dict set ::skew_trimmed [$buffer getName] 1
        set action "gets [$buffer getName] ($chosen) below it"
      } else {
        remove_delay_buffer $driver $buffer
      }
    }
    if {$kept ne $original} {
      dict set ::skew_trimmed $name 1
      set action [string trim "sized [$original getName] to [$kept getName] $action"]
    }
    if {$action ne ""} {
      puts "skew: $name $action"
      incr changed
    }
  }
  return $changed
}

# ROUNDS
# Each round is routed and extracted again, with hold and setup repaired as the power stage does,
# until every clock's spread is within AIM, no change is left to make, or six rounds have passed.
# The trim runs in a trial and is taken back where it leaves a clock's spread wider than it found
# it.
proc trim_clock_skew {aim slew_limit setup_floor hold_margin} {
  set late_room 0.01
  set allowance 0.015
  set ::skew_trimmed [dict create]
  set latest [dict create]
  set before [dict create]
  foreach clock [all_clocks] {
    set arrivals [pin_arrivals [clock_register_pins $clock]]
    dict set latest [get_name $clock] [tcl::mathfunc::max {*}$arrivals]
    dict set before [get_name $clock] [clock_spread $clock]
  }
  trial_begin
  set changed_total 0
  for {set round 1} {$round <= 6} {incr round} {
    remove_fillers
    set states [cell_states]
    global_route -start_incremental
    set changed [correct_trimmed $latest $slew_limit]
    foreach clock [all_clocks] {
      set spread [clock_spread $clock]
      set last [dict get $latest [get_name $clock]]
      puts [format "skew: round %d, %s spread %.4f ns (aim %.3f)" $round [get_name $clock] $spread $aim]
      if {$spread > $aim} {
        incr changed [delay_early_branches $clock [expr {$last - $aim}] [expr {$last - $late_room}] \
          $slew_limit $allowance]
      }
    }
    if {!$changed} {
      global_route -end_incremental
      break
    }
    incr changed_total $changed
    route_changes $states
    read_corner_parasitics ${::eco_stem}_skew$round
    report_corners "skew round $round, $changed drivers"
    if {[sta::worst_slack -min -scene slow] < $hold_margin || [sta::worst_slack -min -scene fast] < $hold_margin} {
      set states [cell_states]
      global_route -start_incremental
      repair_timing -hold -hold_margin $hold_margin -verbose
      route_changes $states
      read_corner_parasitics ${::eco_stem}_skew${round}_hold
      report_corners "skew round $round, hold"
    }
    repair_setup_rounds $setup_floor
  }
  set wider 0
  foreach clock [all_clocks] {
    set spread [clock_spread $clock]
    puts [format "skew: %s spread %.4f ns after the trim, %.4f before (aim %.3f)" [get_name $clock] $spread \
      [dict get $before [get_name $clock]] $aim]
    if {$spread > [dict get $before [get_name $clock]]} {
      set wider 1
    }
  }
  if {$wider} {
    trial_undo
    puts "skew: the trim widened a spread and is taken back"
  } else {
    trial_keep
    puts "skew: $changed_total driver changes kept"
  }
}
