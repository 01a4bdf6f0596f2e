# Stitches the scan flops into chains by location: SCAN_CHAINS_CLK chains on clk and one on
# ring_clk, so no chain mixes clocks and none needs a lockup latch. The stages of a synchronizer
# stay together and in order, so a first stage only ever feeds its own second stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS_CLK)
set scan_masters {}
foreach {plain scan} [string map {: " "} $::env(SCAN_FLOP_MAP)] {
  lappend scan_masters $scan
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      set pin [[$input getMTerm] getName]
      if {[$input isInputSignal] && $pin in {A CLK}} {
        set next [$input getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Scan units: a lone flop, or the stages of one synchronizer in order
set units [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  # Spare flops hold their clock low and stay off the chains
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_of [$clock_net getName]]} {
    dict set clock_of [$clock_net getName] [clock_port $clock_net]
  }
  set port [dict get $clock_of [$clock_net getName]]
  if {$port ni {clk ring_clk}} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\.stage\[(\d+)\]} $name -> prefix stage]} {
    dict lappend units "$port sync $prefix" [list $stage $inst]
  } else {
    dict set units "$port flop $name" [list [list 0 $inst]]
  }
}

# Units by clock, with the location of their first flop
set by_clock [dict create clk {} ring_clk {}]
dict for {key members} $units {
  set flops {}
  foreach member [lsort -integer -index 0 $members] {
    lappend flops [lindex $member 1]
  }
  lassign [[lindex $flops 0] getLocation] x y
  dict lappend by_clock [lindex $key 0] [list $x $y $flops]
}

# Snake through bands of ten rows, so neighbours in a chain are neighbours on the die
proc order_by_location {units} {
  set band [expr {10 * 3780}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Cut the clk units into vertical strips of equal flop count
set chains {}
set clk_units [lsort -integer -index 0 [dict get $by_clock clk]]
set total [flop_count $clk_units]
set strip {}
set done 0
set strip_index 1
foreach unit $clk_units {
  lappend strip $unit
  incr done [llength [lindex $unit 2]]
  if {$done >= round($strip_index * $total / double($chain_count)) && $strip_index < $chain_count} {
    lappend chains [order_by_location $strip]
    set strip {}
    incr strip_index
  }
}
lappend chains [order_by_location $strip]
lappend chains [order_by_location [dict get $by_clock ring_clk]]

# Output net of a flop, made if the flop had none
proc flop_output {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_q"]
    $iterm connect $net
  }
  return $net
}

# WIRE THE CHAINS
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in\[$index\] or scan_out\[$index\] port"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  set count 0
  foreach unit $chain {
    foreach flop [lindex $unit 2] {
      [$flop findITerm SCD] connect $previous
      set previous [flop_output $flop]
      incr count
    }
  }

  # The scan output was tied low in the netlist: free it and drive it from the last flop
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $previous
  puts "scan: chain $index holds $count flops, scan_in\[$index\] to scan_out\[$index\]"
  incr index
}
