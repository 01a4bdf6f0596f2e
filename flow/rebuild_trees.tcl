# Timing-driven global placement leaves chains of its trial buffers and inverter pairs, 20 to 40
# deep, on the reset nets and on scan_en, and placement repair on a net of 10,000 pins strings
# its buffers in chains of 50 and more. Each such net is rebuilt here from its root: the
# repeaters are removed, and the loads are split by location into groups of at most 8, level by
# level, with a buffer at the centre of each group. A tree with a load of odd polarity is left
# alone.
set block [ord::get_db_block]
# The flow sources this file inside a procedure, so what the procedures share is global
set ::tree_master [[ord::get_db] findMaster sg13g2_buf_4]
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

# Loads split into at most PARTS groups by halving along the longer side
proc split_loads {loads parts} {
  if {$parts == 1 || [llength $loads] < 2} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] [expr {$parts / 2}]] \
    [split_loads [lrange $sorted $half end] [expr {$parts / 2}]]]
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
  # As few groups as keep each at most full, so that leaf buffers are well loaded
  set parts 1
  while {$parts < $::tree_fanout && $parts * $::tree_fanout < [llength $loads]} {
    set parts [expr {$parts * 2}]
  }
  set count 0
  foreach group [split_loads $loads $parts] {
    if {[llength $group] == 1} {
      [lindex $group 0 0] connect $net
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    set index [incr ::tree_count]
    set buffer [odb::dbInst_create $block $::tree_master ${prefix}_$index]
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
  set odd 0
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net parity
    set pending [lrange $pending 0 end-1]
    if {$net ne $root && [llength [$net getBTerms]]} {
      set odd 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set inverting [is_inverter $inst]
        lappend repeaters $inst
        set output [$inst findITerm [expr {$inverting ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$parity ^ $inverting}]]
        }
      } else {
        lappend leaves $iterm
        if {$parity} {
          set odd 1
        }
      }
    }
  }
  if {$odd || (![llength $repeaters] && [llength $leaves] <= $::tree_fanout)} {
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
  set loads {}
  foreach iterm $leaves {
    $iterm disconnect
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  incr added [build_tree $root $loads tree_[regsub -all {[^A-Za-z0-9]} $name _]]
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
