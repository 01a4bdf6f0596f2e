source [file dirname [info script]]/common.tcl
read_db $::env(ECO_INPUT)
eco_read_patch
eco_read_start_map
set block [eco_block]
set db [ord::get_db]

set scan_of [dict create]
foreach {plain scan} [string map {: " "} $::env(SCAN_FLOP_MAP)] {
  dict set scan_of $plain $scan
}
set scan_masters [dict values $scan_of]

# SCAN TWINS OF THE NEW FLOPS
set new_flops {}
foreach inst [$block getInsts] {
  if {[eco_is_start $inst] || ![dict exists $scan_of [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set master [$db findMaster [dict get $scan_of [[$inst getMaster] getName]]]
  set held {}
  foreach {pin net} $connections {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  foreach net $held {
    $net setDoNotTouch 1
  }
  lappend new_flops $flop
}
foreach inst [$block getInsts] {
  if {![eco_is_start $inst] && [[$inst getMaster] getName] in $scan_masters && $inst ni $new_flops} {
    lappend new_flops $inst
  }
}
set new_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops]
eco_note "[llength $new_flops] new flops swapped to their scan twins"

# Locations as placement will start them
set unplaced {}
foreach inst [$block getInsts] {
  if {![eco_is_placed $inst]} {
    lappend unplaced $inst
  }
}
eco_estimate $unplaced

# SCAN ENABLE
# On the buffer tree behind the scan_en port, as a class of its own
set ::eco_class_constant [dict create]
set ::eco_class_nets [dict create scan_en [eco_scan_enable_nets]]
set enables 0
foreach flop $new_flops {
  set iterm [$flop findITerm SCE]
  if {[$iterm getNet] eq "NULL"} {
    eco_connect_class $iterm scan_en
    incr enables
  }
}
eco_note "$enables scan enables on the scan_en tree, $::eco_class_buffers tree buffers added"

# CHAINS OF RELEASE 1.0
# Each chain as its flops in order, traced from scan_in through buffers and inverters. The link
# into a flop (or into scan_out) is the first pin after the previous flop's output.
proc chain_stops {net} {
  set stops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend stops [list $inst $iterm]
    } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach stop [chain_stops [$output getNet]] {
            lappend stops [list [lindex $stop 0] $iterm]
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend stops [list port:[$bterm getName] $bterm]
    }
  }
  return $stops
}

proc trace_chain {index} {
  set block [eco_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while 1 {
    set stops [chain_stops $net]
    if {[llength $stops] != 1} {
      error "chain $index: [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in"}] leads to [llength $stops] scan inputs"
    }
    set stop [lindex [lindex $stops 0] 0]
    if {[string match port:* $stop]} {
      if {$stop ne "port:scan_out\[$index\]"} {
        error "chain $index ends at $stop"
      }
      return $flops
    }
    lappend flops $stop
    set net [[$stop findITerm Q] getNet]
  }
}

set chain_count [expr {$::env(SCAN_CHAINS_CLK) + 1}]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend chains [trace_chain $index]
}

# INSERTION
# Each new flop follows the nearest flop of a chain of its clock, and a clk chain takes it only
# while it is fewer than ECO_CHAIN_SPREAD flops over the shortest clk chain.
set clk_count $::env(SCAN_CHAINS_CLK)
set spread $::env(ECO_CHAIN_SPREAD)
set where [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  foreach flop [lindex $chains $index] {
    dict set where $flop [eco_pin_xy [$flop findITerm CLK]]
  }
}

proc flop_clock {flop} {
  set name [string map {\\ ""} [$flop getName]]
  if {[dict exists $::eco_clock_loads $name/CLK]} {
    return [dict get $::eco_clock_loads $name/CLK]
  }
  # Behind a new clock gate: the gate's own clock
  set net [[$flop findITerm CLK] getNet]
  if {$net ne "NULL" && [eco_driver $net] ne ""} {
    set gate [string map {\\ ""} [[[eco_driver $net] getInst] getName]]
    if {[dict exists $::eco_clock_loads $gate/CLK]} {
      return [dict get $::eco_clock_loads $gate/CLK]
    }
  }
  return clk
}

# Synchronizer stages as prefix and stage number, or empty
set ::sync_of [dict create]
proc sync_stage {flop} {
  if {$flop eq ""} {
    return ""
  }
  if {![dict exists $::sync_of $flop]} {
    set stage ""
    if {[regexp {^(.*)\.stage\[(\d+)\]} [string map {\\ ""} [$flop getName]] -> prefix number]} {
      set stage [list $prefix $number]
    }
    dict set ::sync_of $flop $stage
  }
  return [dict get $::sync_of $flop]
}

# A synchronizer's stages stay together and in order: no flop goes in behind a stage that feeds
# the next stage, and a later stage follows the stage before it
set inserted 0
foreach flop $new_flops {
  set xy [eco_pin_xy [$flop findITerm CLK]]
  set stage [sync_stage $flop]
  set allowed {}
  if {[flop_clock $flop] eq "ring_clk"} {
    lappend allowed $clk_count
  } else {
    set shortest [tcl::mathfunc::min {*}[lmap flops [lrange $chains 0 [expr {$clk_count - 1}]] {llength $flops}]]
    for {set index 0} {$index < $clk_count} {incr index} {
      if {[llength [lindex $chains $index]] < $shortest + $spread} {
        lappend allowed $index
      }
    }
  }
  set anchor ""
  set anchor_distance 1e18
  foreach index $allowed {
    set members [lindex $chains $index]
    foreach member $members next [lrange $members 1 end] {
      set held [sync_stage $member]
      if {$held ne "" && [lindex [sync_stage $next] 0] eq [lindex $held 0]} {
        continue
      }
      set distance [eco_distance $xy [dict get $where $member]]
      if {$stage ne "" && [lindex $stage 1] > 0} {
        set distance [expr {$held eq [list [lindex $stage 0] [expr {[lindex $stage 1] - 1}]] ? -1 : 1e17}]
      }
      if {$distance < $anchor_distance} {
        set anchor $member
        set anchor_distance $distance
        set chain $index
      }
    }
  }
  if {$anchor eq ""} {
    error "no chain can take [$flop getName]"
  }

  # The anchor's output link moves to the new flop, which takes the anchor's output
  set anchor_net [[$anchor findITerm Q] getNet]
  set link [lindex [lindex [chain_stops $anchor_net] 0] 1]
  set output [[$flop findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm Q] connect $output
  }
  eco_reconnect $link $output
  eco_reconnect [$flop findITerm SCD] $anchor_net

  set members [lindex $chains $chain]
  lset chains $chain [linsert $members [expr {[lsearch -exact $members $anchor] + 1}] $flop]
  dict set where $flop $xy
  incr inserted
}
eco_note "$inserted new flops stitched into the chains"

# CHAINS AFTER THE CHANGE
# These lines are the ones that the shift simulation reads from the layout log
for {set index 0} {$index < $chain_count} {incr index} {
  set flops [trace_chain $index]
  if {$flops ne [lindex $chains $index]} {
    error "chain $index does not run as stitched"
  }
  puts "scan: chain $index holds [llength $flops] flops, scan_in\[$index\] to scan_out\[$index\]"
}
eco_write
