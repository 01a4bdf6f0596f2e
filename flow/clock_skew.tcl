# CLOCK SKEW ON EXTRACTED WIRES
# Sign-off reads the clock skew as the spread of each clock's arrival over the register clock pins
# (SRAMs apart) at the slow corner. The tree builder balances every gated branch on its own
# estimates, and the routed wires leave a few small branches early. On the compact outline the
# spread read 0.182 ns, and all but the registers of 20 drivers lay within 0.141 ns of the latest.
# Ten of those drivers were clock gates that clock two or three registers with no buffer below
# them. The early branches are delayed here, after the last change that routes clock nets again,
# until the spread is within the aim. A buffer or inverter driver is sized down first, since a
# smaller cell draws less at full rate. A driver with no smaller size, a clock gate for one, gets a
# buffer below it, inside its gated branch.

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

# The next smaller buffer or inverter of the same kind, or "" where there is none
proc smaller_master {master} {
  if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} [$master getName] -> family size]} {
    return ""
  }
  set sizes {1 2 4 8 16}
  set index [lsearch $sizes $size]
  if {$index <= 0} {
    return ""
  }
  return [[ord::get_db] findMaster ${family}_[lindex $sizes [expr {$index - 1}]]]
}

# A buffer between DRIVER's output and the registers that it clocks
proc insert_delay_buffer {driver master name} {
  set block [ord::get_db_block]
  set touch [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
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

# A delay buffer of an earlier round whose registers are now among the latest, beyond the
# earliest plus AIM, is sized up one step
proc speed_late_delays {clock aim} {
  set pins [clock_register_pins $clock]
  set arrivals [pin_arrivals $pins]
  set bound [expr {[tcl::mathfunc::min {*}$arrivals] + $aim}]
  set buffers [dict create]
  foreach pin $pins arrival $arrivals {
    set driver [clock_pin_driver $pin]
    if {$arrival > $bound && [string match skew_delay_* [$driver getName]]} {
      dict set buffers [$driver getName] $driver
    }
  }
  set changed 0
  dict for {name buffer} $buffers {
    set master [$buffer getMaster]
    if {[regexp {^sg13g2_buf_([0-9]+)$} [$master getName] -> size] && $size < 4} {
      set larger [[ord::get_db] findMaster sg13g2_buf_[expr {2 * $size}]]
      $buffer swapMaster $larger
      puts [format "skew: %s sized %s to %s" $name [$master getName] [$larger getName]]
      incr changed
    }
  }
  return $changed
}

# One pass over CLOCK's early branches. The latest register sets the bound, and a driver is sized
# down only as far as its registers stay below the latest less LATE_ROOM. Returns the number of
# drivers changed.
proc delay_early_branches {clock aim late_room} {
  set pins [clock_register_pins $clock]
  set arrivals [pin_arrivals $pins]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set bound [expr {$latest - $aim}]
  set groups [dict create]
  foreach pin $pins arrival $arrivals {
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
    set master [smaller_master $original]
    while {$master ne ""} {
      $driver swapMaster $master
      set times [pin_arrivals $sinks]
      if {[tcl::mathfunc::max {*}$times] > $latest - $late_room} {
        break
      }
      set kept $master
      if {[tcl::mathfunc::min {*}$times] >= $bound} {
        break
      }
      set master [smaller_master $master]
    }
    $driver swapMaster $kept
    if {[tcl::mathfunc::min {*}[pin_arrivals $sinks]] < $bound} {
      set index 0
      while {[[ord::get_db_block] findInst skew_delay_$index] ne "NULL"} {
        incr index
      }
      insert_delay_buffer $driver [[ord::get_db] findMaster sg13g2_buf_1] skew_delay_$index
      puts [format "skew: %s (%s) gets a delay buffer below it" $name [$kept getName]]
    } else {
      puts [format "skew: %s sized %s to %s" $name [$original getName] [$kept getName]]
    }
    incr changed
  }
  return $changed
}

# Rounds of delays, each routed and extracted again, until every clock's spread is within AIM or
# four rounds have passed. Hold and setup are repaired after each round as the power stage does.
proc trim_clock_skew {aim setup_floor hold_margin} {
  set late_room 0.01
  for {set round 1} {$round <= 4} {incr round} {
    set over {}
    foreach clock [all_clocks] {
      set spread [clock_spread $clock]
      puts [format "skew: round %d, %s spread %.4f ns (aim %.3f)" $round [get_name $clock] $spread $aim]
      if {$spread > $aim} {
        lappend over $clock
      }
    }
    if {![llength $over]} {
      return
    }
    remove_fillers
    set states [cell_states]
    global_route -start_incremental
    set changed 0
    foreach clock $over {
      incr changed [speed_late_delays $clock $aim]
      incr changed [delay_early_branches $clock $aim $late_room]
    }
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
  foreach clock [all_clocks] {
    puts [format "skew: after four rounds %s spread %.4f ns (aim %.3f)" [get_name $clock] [clock_spread $clock] $aim]
  }
}
