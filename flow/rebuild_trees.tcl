# Timing-driven global placement leaves chains of its trial buffers and inverter pairs, 20 to 40
# deep, on the reset nets and on scan_en, and placement repair on a net of 10,000 pins strings
# its buffers in chains of 50 and more. Each such net is rebuilt here from its root: the
# repeaters are removed, and the loads are split by location into groups of at most 8, level by
# level, with a buffer at the centre of each group. Loads of odd polarity get their own tree
# behind one inverter. A tree that reaches a port is left alone.
set block [ord::get_db_block]
# The flow sources this file inside a procedure, so what the procedures share is global
set ::tree_master [[ord::get_db] findMaster sg13g2_buf_4]
# Buffers that drive other buffers span a large part of the die. A buf_4 there gave 0.89 ns
# transitions on scan_en at the slow corner, over the design's 0.74 ns.
set ::tree_trunk_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::tree_inverter [[ord::get_db] findMaster sg13g2_inv_4]
set ::tree_fanout 8
set ::tree_count 0
set ::tree_nets {}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Root nets: back from every reset and scan enable pin through repeaters
set roots [dict create]
set root_of [dict create]
foreach inst [$block getInsts] {
  # Spare cells hang on their own tie cells
  if {[$inst isDoNotTouch]} {
    continue
  }
  foreach pin_name {RESET_B SCE} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set path {}
    while {![dict exists $root_of [$net getName]]} {
      lappend path [$net getName]
      set driver [net_driver $net]
      if {$driver eq "" || ![is_repeater [$driver getInst]]} {
        dict set root_of [$net getName] $net
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set root [dict get $root_of [$net getName]]
    foreach name $path {
      dict set root_of $name $root
    }
    dict set roots [$root getName] $root
  }
}

# Each load pin with the centre of its cell
proc load_places {iterms} {
  set places {}
  foreach iterm $iterms {
    $iterm disconnect
    set box [[$iterm getInst] getBBox]
    lappend places [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $places
}

proc centre_of {places} {
  set x [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 2}]] / double([llength $places]))}]
  return [list $x $y]
}

# Loads split into PARTS groups by halving along the longer side, in proportion to the parts
proc split_loads {loads parts} {
  if {$parts == 1 || [llength $loads] < 2} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set low [expr {$parts / 2}]
  set cut [expr {max(1, round([llength $sorted] * double($low) / $parts))}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $low] \
    [split_loads [lrange $sorted $cut end] [expr {$parts - $low}]]]
}

# Drive the loads (each {iterm x y}) from NET through a tree of buffers
proc build_tree {net loads prefix} {
  set block [ord::get_db_block]
  if {[llength $loads] <= $::tree_fanout} {
    foreach load $loads {
      [lindex $load 0] connect $net
    }
    return 0
  }
  # As few groups as keep every level below at most full, so that leaf buffers are well loaded
  set below 1
  while {$below * $::tree_fanout < [llength $loads]} {
    set below [expr {$below * $::tree_fanout}]
  }
  set parts [expr {([llength $loads] + $below - 1) / $below}]
  set count 0
  foreach group [split_loads $loads $parts] {
    if {[llength $group] == 1} {
      [lindex $group 0 0] connect $net
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    set index [incr ::tree_count]
    set master [expr {[llength $group] > $::tree_fanout ? $::tree_trunk_master : $::tree_master}]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set branch [odb::dbNet_create $block ${prefix}_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    lappend ::tree_nets $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count [expr {1 + [build_tree $branch $group $prefix]}]
  }
  return $count
}

# REBUILD EACH TREE
set added 0
set removed 0
set rebuilt 0
dict for {name root} $roots {
  set repeaters {}
  set leaves {}
  set inverted {}
  set port 0
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net parity
    set pending [lrange $pending 0 end-1]
    if {$net ne $root && [llength [$net getBTerms]]} {
      set port 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst] && ![$inst isDoNotTouch]} {
        set inverting [is_inverter $inst]
        lappend repeaters $inst
        set output [$inst findITerm [expr {$inverting ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$parity ^ $inverting}]]
        }
      } elseif {$parity} {
        lappend inverted $iterm
      } else {
        lappend leaves $iterm
      }
    }
  }
  if {$port || (![llength $repeaters] && [llength $leaves] + [llength $inverted] <= $::tree_fanout)} {
    continue
  }
  foreach inst $repeaters {
    set output [$inst findITerm [expr {[is_inverter $inst] ? "Y" : "X"}]]
    set net [$output getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set prefix tree_[regsub -all {[^A-Za-z0-9]} $name _]
  set loads [load_places $leaves]
  # Loads behind an odd number of inverters get a tree of their own behind one inverter
  if {[llength $inverted]} {
    set odd_loads [load_places $inverted]
    set inverter [odb::dbInst_create $block $::tree_inverter ${prefix}_inverter]
    set odd_net [odb::dbNet_create $block ${prefix}_inverted]
    [$inverter findITerm Y] connect $odd_net
    lappend loads [list [$inverter findITerm A] {*}[centre_of $odd_loads]]
    $inverter setLocation {*}[centre_of $odd_loads]
    $inverter setPlacementStatus PLACED
    lappend ::tree_nets $odd_net
    incr added [expr {1 + [build_tree $odd_net $odd_loads ${prefix}_inverted]}]
  }
  incr added [build_tree $root $loads $prefix]
  incr removed [llength $repeaters]
  incr rebuilt
}
# Later repairs may size the tree's buffers but must not restructure the tree. The root nets stay
# free, because a port buffer may still be put in front of them.
foreach net $::tree_nets {
  set_dont_touch [get_nets [$net getName]]
}
global_connect
puts "trees: $rebuilt reset and scan enable nets rebuilt, $removed repeaters removed, $added buffers added"
