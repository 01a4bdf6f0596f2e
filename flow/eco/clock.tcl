source [file dirname [info script]]/common.tcl
# The SRAM clock advance is held at the slow corner, so this session times that corner alone
foreach lib $::env(LIB_FILES_SLOW) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
eco_read_patch
eco_read_start_map
eco_read_start_nets
eco_read_constraints
set block [eco_block]
set db [ord::get_db]

# Rising clk arrival at a pin, midway between early and late
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rise_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::eco_sram_master} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_clock_pins [lmap sram $srams {set pin "[$sram getName]/A_CLK"}]

proc sram_arrivals {} {
  estimate_parasitics -placement
  return [lmap pin $::sram_clock_pins {rise_arrival $pin}]
}

set clock_cells {}
proc add_clock_cell {name master xy input output} {
  set inst [odb::dbInst_create [eco_block] [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create [eco_block] $output]
  $net setSigType CLOCK
  if {$input ne ""} {
    eco_reconnect [$inst findITerm A] $input
  }
  [$inst findITerm X] connect $net
  $inst setLocation {*}$xy
  $inst setPlacementStatus PLACED
  return $inst
}

# SRAM CLOCK NETS
# With A_BIST_CLK on it, an SRAM clock net can carry more pins than the fanout limit. Half of its
# SRAMs, taken in x order and with both of their pins, move to a new buffer of the driver's
# master on the driver's own input net, so that both halves stand at the same level of the tree.
set split_nets {}
foreach sram $srams {
  set net [[$sram findITerm A_CLK] getNet]
  if {[eco_load_count $net] > $::eco_fanout && $net ni $split_nets} {
    lappend split_nets $net
  }
}

# Release 1.0 arrivals, with the added BIST clock pins off the nets for the measurement
set added {}
foreach net $split_nets {
  set before [dict get $::eco_start_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {"[$inst getName]/[[$iterm getMTerm] getName]@$x,$y" ni $before} {
      lappend added $iterm $net
    }
  }
}
foreach {iterm net} $added {
  $iterm disconnect
}
set flop_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set inst [[eco_block] findInst [get_full_name [$pin instance]]]
  if {[eco_is_start $inst] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flop_pins [get_full_name $pin]
  }
}
set base [sram_arrivals]
set base_mean [mean_arrival $flop_pins]
set sample_pins [lmap {pin a b c d e f g} $flop_pins {set pin}]
set sample_mean [mean_arrival $sample_pins]
foreach {iterm net} $added {
  $iterm connect $net
}

# CLOCK OF THE NEW REGISTERS AND GATES
# Groups by location: swept along the longer side and then across, each closed at ECO_CLOCK_SPAN
# um or at an even share of the fanout limit
proc sweep {loads axis span} {
  set parts [expr {([llength $loads] + $::eco_fanout - 1) / $::eco_fanout}]
  set size [expr {([llength $loads] + $parts - 1) / $parts}]
  set groups {}
  set group {}
  foreach load [lsort -integer -index $axis $loads] {
    if {[llength $group] && ([llength $group] == $size || [lindex $load $axis] - [lindex $group 0 $axis] > $span)} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  lappend groups $group
  return $groups
}

proc groups_of {loads {span ""}} {
  if {$span eq ""} {
    set span [expr {$::env(ECO_CLOCK_SPAN) * [eco_dbu]}]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set groups {}
  foreach group [sweep $loads $along $span] {
    set groups [concat $groups [sweep $group [expr {3 - $along}] $span]]
  }
  return $groups
}

proc output_net {inst} {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL"} {
    set output [$inst findITerm X]
  }
  return [$output getNet]
}

proc centre_of {group} {
  set xs [lmap load $group {lindex $load 1}]
  set ys [lmap load $group {lindex $load 2}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc sink_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
  }
  return $worst
}

# Flop clock pins under a clock net, through buffers and gates
proc flop_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm X]}]
    if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
      lappend sinks "[$inst getName]/CLK"
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set sinks [concat $sinks [flop_sinks [$output getNet]]]
    }
  }
  return $sinks
}

# Leaf buffers of release 1.0: clock buffers that drive flop clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![eco_is_start $inst] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks "[[$iterm getInst] getName]/CLK"
    }
  }
  if {[llength $sinks]} {
    lappend leaves [list $inst $sinks]
  }
}

# Leaves by distance whose input net has a free load
proc leaves_near {xy} {
  set found {}
  foreach entry $::leaves {
    lassign $entry leaf sinks
    set parent [[$leaf findITerm A] getNet]
    if {[eco_load_count $parent] < $::eco_fanout} {
      lappend found [list [eco_distance $xy [$leaf getLocation]] $leaf $sinks $parent]
    }
  }
  if {![llength $found]} {
    error "no leaf buffer has a parent with a free load"
  }
  return [lmap entry [lsort -real -index 0 $found] {lrange $entry 1 end}]
}

set flop_loads {}
set gate_loads {}
dict for {key clock} $::eco_clock_loads {
  if {$clock ne "clk"} {
    error "clock load $key is on $clock; only clk loads are hung here"
  }
  set slash [string last / $key]
  set inst [eco_find_inst [string range $key 0 [expr {$slash - 1}]]]
  set iterm [eco_find_iterm $inst [string range $key [expr {$slash + 1}] end]]
  lassign [eco_pin_xy $iterm] x y
  if {[$inst findITerm GCLK] ne "NULL"} {
    lappend gate_loads [list $iterm $x $y]
  } else {
    lappend flop_loads [list $iterm $x $y]
  }
}
set by_name {apply {{a b} {string compare [[[lindex $a 0] getInst] getName] [[[lindex $b 0] getInst] getName]}}}
set flop_loads [lsort -command $by_name $flop_loads]
set gate_loads [lsort -command $by_name $gate_loads]

# GATE CLONES
# A new gate with more than 8 sinks keeps the first group and a clone of it takes each other
# group, with the same enable, so that no gate needs a tree of its own below it
set ::eco_class_constant [dict create]
set ::eco_class_nets [dict create scan_en [eco_scan_enable_nets]]
set clones {}
foreach load $gate_loads {
  set gate [[lindex $load 0] getInst]
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  $net setSigType CLOCK
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [eco_pin_xy $iterm] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] <= $::eco_fanout} {
    continue
  }
  set groups [groups_of $sinks]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set name "[$gate getName]_clone_$index"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    set output [odb::dbNet_create $block "[$net getName]_clone_$index"]
    $output setSigType CLOCK
    [$clone findITerm GCLK] connect $output
    eco_reconnect [$clone findITerm GATE] [[$gate findITerm GATE] getNet]
    foreach sink $group {
      eco_reconnect [lindex $sink 0] $output
    }
    set centre [centre_of $group]
    dict set ::eco_where $name $centre
    $clone setLocation {*}$centre
    eco_connect_class [$clone findITerm SCE] scan_en
    lappend clones [list [$clone findITerm CLK] {*}$centre]
    lappend clock_cells $clone
  }
  eco_note "[$gate getName]: [llength $sinks] sinks in [llength $groups] groups, [expr {[llength $groups] - 1}] clones"
}
set gate_loads [concat $gate_loads $clones]

# A gate drives its group through a buffer, and both stand at the group's centre: the gate cell
# is weak, and a clone driving eight flops 160 um apart had a clock slew of 1.1 ns where
# sign-off allows 150 ps, while a gate left with the controller put its flops 1.2 ns late.
set gate_index 0
foreach load $gate_loads {
  set gate [[lindex $load 0] getInst]
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [eco_pin_xy $iterm] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set centre [centre_of $sinks]
  dict set ::eco_where [$gate getName] $centre
  $gate setLocation {*}$centre
  $gate setPlacementStatus NONE
  if {$gate ni $clock_cells} {
    lappend clock_cells $gate
  }
  set name "clkbuf_eco_gate_$gate_index"
  set buffer [add_clock_cell $name $::env(ECO_GATE_BUFFER) $centre $net "clknet_eco_gate_$gate_index"]
  foreach sink $sinks {
    eco_reconnect [lindex $sink 0] [[$buffer findITerm X] getNet]
  }
  lappend clock_cells $buffer
  incr gate_index
}
eco_note "$gate_index gates drive their groups through a buffer ($::env(ECO_GATE_BUFFER))"
set gate_loads [lmap load $gate_loads {list [lindex $load 0] {*}[dict get $::eco_where [[[lindex $load 0] getInst] getName]]}]

# SUBTREE OF THE NEW SINKS
# The new flops and gates get a tree of their own: a buffer for each group of sinks, and levels
# of buffers above them, each level's groups 2.5 times as wide, until at most ECO_CLOCK_HOOKS
# remain. Few hooks keep the 1.0 tree as it was: with a new leaf buffer on a 1.0 net for each
# group, the flops' mean arrival rose by 0.1 ns and pushed the SRAM advance over 1.0 ns.
# The gates, which drive their flops through a gate and a buffer, join one level up, so that
# gated and free flops stand at about the same depth.
set sinks $flop_loads
set level 0
set tree_index 0
set span [expr {$::env(ECO_CLOCK_SPAN) * [eco_dbu]}]
while {$level == 0 || ([llength $sinks] + ($level == 1 ? [llength $gate_loads] : 0) > $::env(ECO_CLOCK_HOOKS) && $level < 4)} {
  if {$level == 1} {
    set sinks [concat $sinks $gate_loads]
  }
  if {![llength $sinks]} {
    break
  }
  set master [expr {$level ? "sg13g2_buf_16" : $::env(ECO_CLOCK_LEAF_MASTER)}]
  set inputs {}
  foreach group [groups_of $sinks $span] {
    set centre [centre_of $group]
    set name "clkbuf_eco_${level}_$tree_index"
    set buffer [add_clock_cell $name $master $centre "" "clknet_eco_${level}_$tree_index"]
    foreach load $group {
      eco_reconnect [lindex $load 0] [[$buffer findITerm X] getNet]
    }
    lappend inputs [list [$buffer findITerm A] {*}$centre]
    lappend clock_cells $buffer
    incr tree_index
  }
  eco_note "level $level of the new subtree: [llength $inputs] buffers ($master)"
  set sinks $inputs
  set span [expr {$span * 2.5}]
  incr level
}

# Gates that no level took hang on the tree themselves
if {$level <= 1} {
  set sinks [concat $sinks $gate_loads]
}

# Release 1.0 arrival of every leaf's sinks, against which each hook's disturbance counts
estimate_parasitics -placement
set leaf_base [dict create]
foreach entry $leaves {
  dict set leaf_base [lindex $entry 0] [mean_arrival [lindex $entry 1]]
}
set hook_mean [mean_arrival $sample_pins]

# Hooks: each candidate net from the nearest leaves up the tree while it feeds at most
# ECO_CLOCK_HOOK_FLOPS flops, with the top buffer at the centre of its sinks or beside the net's
# driver, so that the long wire is the subtree's own. They are ranked by how far the hooked sinks
# come from that leaf's sinks, with a penalty where any of the nearest leaves' sinks moves by
# more than ECO_CLOCK_DISTURB from its 1.0 arrival, or the flops' mean arrival (every 8th flop)
# by more than a tenth of that.
set feeds [dict create]
proc feeds {net} {
  if {![dict exists $::feeds $net]} {
    dict set ::feeds $net [llength [flop_sinks $net]]
  }
  return [dict get $::feeds $net]
}
foreach top $sinks {
  lassign $top iterm x y
  set buffer [$iterm getInst]
  set below [flop_sinks [output_net $buffer]]
  set places [list [list $x $y]]
  set near [lrange [leaves_near [list $x $y]] 0 3]
  set best ""
  set seen {}
  foreach candidate $near {
    lassign $candidate leaf leaf_sinks parent
    set net [[$leaf findITerm X] getNet]
    while {$net ne "NULL" && [eco_driver $net] ne "" && [feeds $net] <= $::env(ECO_CLOCK_HOOK_FLOPS)} {
      set driver [[eco_driver $net] getInst]
      if {$net ni $seen && [eco_load_count $net] < $::eco_fanout} {
        lappend seen $net
        foreach xy [concat $places [expr {[$buffer findITerm GCLK] eq "NULL" ? [list [$driver getLocation]] : {}}]] {
          $buffer setLocation {*}$xy
          eco_reconnect $iterm $net
          estimate_parasitics -placement
          set gap [expr {abs([mean_arrival $below] - [mean_arrival $leaf_sinks])}]
          set shift 0.0
          foreach other $near {
            set shift [expr {max($shift, [mean_arrival [lindex $other 1]] - [dict get $leaf_base [lindex $other 0]])}]
          }
          set drift [expr {[mean_arrival $sample_pins] - $hook_mean}]
          set rank [expr {$gap + ($shift > $::env(ECO_CLOCK_DISTURB) || $drift > $::env(ECO_CLOCK_DISTURB) / 10.0 ? 2.0 + $shift : 0)}]
          if {$best eq "" || $rank < [lindex $best 0]} {
            set best [list $rank $net $xy $gap $shift $leaf]
          }
          $iterm disconnect
        }
      }
      set input [$driver findITerm A]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  if {$best eq ""} {
    error "no clock net near [$buffer getName] has a free load"
  }
  lassign $best rank net xy gap shift leaf
  $buffer setLocation {*}$xy
  eco_reconnect $iterm $net
  estimate_parasitics -placement
  set hook_mean [mean_arrival $sample_pins]
  eco_note "[$buffer getName] on [$net getName] with [llength $below] flops: [format %.3f $gap] ns from\
    the sinks of [$leaf getName], the nearest 1.0 leaves [format %+.3f $shift] ns at most"
}
set slew [sink_slew [concat {*}[lmap top $sinks {flop_sinks [output_net [[lindex $top 0] getInst]]}]]]
eco_note "new sinks' clock slew [format %.3f $slew] ns at most (1.0's 99th percentile [format %.3f $::env(ECO_CLOCK_SLEW)] ns)"
foreach inst $clock_cells {
  if {[eco_is_placed $inst]} {
    dict set ::eco_where [$inst getName] [$inst getLocation]
    $inst setPlacementStatus NONE
  }
}

# SRAM CLOCK AFTER THE CHANGE
# The split comes last, so that its buffer answers the flops' mean arrival as every other change
# left it. An SRAM clock net whose SRAMs would still stand more than ECO_SRAM_ADVANCE_SLACK ns
# further ahead than in release 1.0 gets a buffer of its own in front of its SRAM pins, of the
# master and place that bring them nearest to their 1.0 advance; a later SRAM clock costs SRAM
# input hold, an earlier one leaves the 0.8 to 1.0 ns window that 1.0 left 15 ps of.
set split_index 0
foreach net $split_nets {
  set driver [eco_driver $net]
  set leaf [$driver getInst]
  set parent [[$leaf findITerm A] getNet]
  if {[eco_load_count $parent] >= $::eco_fanout} {
    error "[$parent getName] has no free load for a second SRAM clock buffer"
  }

  # The SRAMs in x order, in two halves
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    dict lappend groups [[$iterm getInst] getName] $iterm
  }
  set order [lsort -command {apply {{a b} {
    set xa [lindex [[[eco_block] findInst $a] getLocation] 0]
    set xb [lindex [[[eco_block] findInst $b] getLocation] 0]
    expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : [string compare $a $b])}
  }}} [dict keys $groups]]
  set half [expr {[llength $order] / 2}]
  set halves [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]]
  set centres {}
  foreach names $halves {
    set xs {}
    set ys {}
    foreach name $names {
      foreach iterm [dict get $groups $name] {
        lassign [eco_pin_xy $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
    lappend centres [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  }
  set name "[$leaf getName]_split_$split_index"
  set output "[$net getName]_split_$split_index"
  set buffer [add_clock_cell $name [[$leaf getMaster] getName] [$leaf getLocation] $parent $output]
  set output_net [[$buffer findITerm X] getNet]

  # Latency: which half moves, and the master and place, beside the old leaf or on the way from
  # the parent driver to that half, whose SRAM advances come nearest to those of release 1.0. The
  # flops' mean arrival, which every 8th flop stands for here, moves with the new load on the
  # parent net.
  set parent_xy [[[eco_driver $parent] getInst] getLocation]
  set best ""
  foreach moving {0 1} {
    foreach half {0 1} {
      foreach sram_name [lindex $halves $half] {
        foreach iterm [dict get $groups $sram_name] {
          eco_reconnect $iterm [expr {$half == $moving ? $output_net : $net}]
        }
      }
    }
    set centre [lindex $centres $moving]
    set places [list [$leaf getLocation]]
    foreach share {0.0 0.25 0.5 0.75 1.0} {
      lappend places [list [expr {round([lindex $parent_xy 0] + $share * ([lindex $centre 0] - [lindex $parent_xy 0]))}] \
        [expr {round([lindex $parent_xy 1] + $share * ([lindex $centre 1] - [lindex $parent_xy 1]))}]]
    }
    foreach master $::env(ECO_CLOCK_MASTERS) {
      $buffer swapMaster [$db findMaster $master]
      foreach xy $places {
        $buffer setLocation {*}$xy
        set arrivals [sram_arrivals]
        set drift [expr {[mean_arrival $sample_pins] - $sample_mean}]
        set gap 0.0
        foreach arrival $arrivals target $base {
          set gap [expr {max($gap, abs($arrival - $target - $drift))}]
        }
        set cost $gap
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $master $xy $moving $gap $drift]
        }
      }
    }
  }
  set moving [lindex $best 3]
  foreach half {0 1} {
    foreach sram_name [lindex $halves $half] {
      foreach iterm [dict get $groups $sram_name] {
        eco_reconnect $iterm [expr {$half == $moving ? $output_net : $net}]
      }
    }
  }
  lassign $best cost master xy moving gap drift
  $buffer swapMaster [$db findMaster $master]
  dict set ::eco_where $name $xy
  $buffer setPlacementStatus NONE
  lappend clock_cells $buffer
  eco_note "[$net getName]: [llength [lindex $halves $moving]] SRAMs moved to $name ($master),\
    [format %.3f $gap] ns from their 1.0 advance, flops' mean arrival [format %+.3f $drift] ns"
  incr split_index
}

set tune_index 0
set drift [expr {[mean_arrival $sample_pins] - $sample_mean}]
set clock_nets {}
foreach sram $srams {
  set net [[$sram findITerm A_CLK] getNet]
  if {$net ni $clock_nets} {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
  set pins {}
  set macros {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins $iterm
      if {[[$iterm getMTerm] getName] eq "A_CLK"} {
        lappend macros [lsearch -exact $srams [$iterm getInst]]
      }
    }
  }
  set arrivals [sram_arrivals]
  set early 0.0
  foreach index $macros {
    set early [expr {max($early, [lindex $base $index] + $drift - [lindex $arrivals $index])}]
  }
  if {$early <= $::env(ECO_SRAM_ADVANCE_SLACK)} {
    continue
  }
  set driver [[eco_driver $net] getInst]
  set name "clkbuf_eco_sram_$tune_index"
  set buffer [add_clock_cell $name sg13g2_buf_16 [$driver getLocation] $net "clknet_eco_sram_$tune_index"]
  foreach iterm $pins {
    eco_reconnect $iterm [[$buffer findITerm X] getNet]
  }
  set xs [lmap iterm $pins {lindex [eco_pin_xy $iterm] 0}]
  set ys [lmap iterm $pins {lindex [eco_pin_xy $iterm] 1}]
  set centre [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  set best ""
  foreach master $::env(ECO_CLOCK_MASTERS) {
    $buffer swapMaster [$db findMaster $master]
    foreach xy [list [$driver getLocation] $centre] {
      $buffer setLocation {*}$xy
      set gap 0.0
      foreach arrival [sram_arrivals] target $base index [lsearch -all $srams *] {
        if {$index in $macros} {
          set gap [expr {max($gap, abs($arrival - $target - $drift))}]
        }
      }
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $master $xy]
      }
    }
  }
  lassign $best gap master xy
  $buffer swapMaster [$db findMaster $master]
  dict set ::eco_where $name $xy
  $buffer setPlacementStatus NONE
  lappend clock_cells $buffer
  eco_note "[$net getName]: its SRAMs were [format %.3f $early] ns further ahead than in 1.0,\
    $name ($master) brings them within [format %.3f $gap] ns"
  incr tune_index
}

# New flops on a clock net of release 1.0, such as the output of a 1.0 clock gate, go under a
# buffer of their own where they would crowd it, with the nearest 1.0 sinks that must make room
set crowd_index 0
foreach net [$block getNets] {
  if {![dict exists $::eco_start_nets [$net getName]] || [eco_load_count $net] <= $::eco_fanout} {
    continue
  }
  set added {}
  set kept {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [eco_pin_xy $iterm] x y
    if {[[$iterm getMTerm] getName] eq "CLK" && ![eco_is_start [$iterm getInst]]} {
      lappend added [list $iterm $x $y]
    } else {
      lappend kept [list $iterm $x $y]
    }
  }
  if {![llength $added]} {
    continue
  }
  set centre [centre_of $added]
  set room [expr {[llength $kept] + 1 - $::eco_fanout}]
  if {$room > 0} {
    set near [lsort -integer -index 0 [lmap load $kept {list [eco_distance $centre [lrange $load 1 2]] $load}]]
    foreach entry [lrange $near 0 [expr {$room - 1}]] {
      lappend added [lindex $entry 1]
    }
  }
  if {[llength $added] > $::eco_fanout} {
    continue
  }
  set name "clkbuf_eco_crowd_$crowd_index"
  set buffer [add_clock_cell $name $::env(ECO_GATE_BUFFER) $centre $net "clknet_eco_crowd_$crowd_index"]
  foreach load $added {
    eco_reconnect [lindex $load 0] [[$buffer findITerm X] getNet]
  }
  dict set ::eco_where $name $centre
  $buffer setPlacementStatus NONE
  lappend clock_cells $buffer
  eco_note "$name ($::env(ECO_GATE_BUFFER)) takes [llength $added] sinks off [$net getName], [expr {max($room, 0)}] of them from release 1.0"
  incr crowd_index
}

# Every clock net within the fanout limit
set crowded {}
foreach net [$block getNets] {
  set clocked 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {![$iterm isOutputSignal] && ([$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK A_CLK A_BIST_CLK})} {
      set clocked 1
      break
    }
  }
  if {$clocked && [eco_load_count $net] > $::eco_fanout} {
    lappend crowded "[$net getName] ([eco_load_count $net])"
  }
}
if {[llength $crowded]} {
  error "clock nets over $::eco_fanout loads: [join $crowded {, }]"
}

# PLACEMENT AND FIGURES
eco_legalize $clock_cells
eco_check_start
estimate_parasitics -placement
set mean [mean_arrival $flop_pins]
set stream [open [file dirname $::env(ECO_OUTPUT)]/clock_cells.csv w]
puts $stream "name,master,x,y,input,output,sinks"
foreach inst $clock_cells {
  lassign [$inst getLocation] x y
  set gate [expr {[$inst findITerm GCLK] ne "NULL"}]
  set input [[$inst findITerm [expr {$gate ? "CLK" : "A"}]] getNet]
  set output [[$inst findITerm [expr {$gate ? "GCLK" : "X"}]] getNet]
  puts $stream [join [list [$inst getName] [[$inst getMaster] getName] [eco_um $x] [eco_um $y] \
    [$input getName] [$output getName] [eco_load_count $output]] ,]
  puts "clock: added [$inst getName] [[$inst getMaster] getName] at [eco_um $x] [eco_um $y] on [$input getName],\
    [eco_load_count $output] sinks"
}
close $stream
foreach sram $srams arrival [sram_arrivals] target $base {
  eco_note "[$sram getName] estimated advance [format %.3f [expr {$mean - $arrival}]] ns (release 1.0 [format %.3f [expr {$base_mean - $target}]] ns)"
}
eco_write
