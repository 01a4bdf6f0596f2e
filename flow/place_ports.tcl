# Places the registers of the tile stream and tile request ports in the rows under their north
# pins, and those of the command and result ports against the east edge beside their pins. The
# tile budget leaves 1.615 ns from pin to flop and from flop to pin, and a register next to its
# pin also keeps the pin's load on the SoC's driver small.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set port_rows 8
set port_reach [expr {60 * $dbu}]
set ::port_flops [string map {: " "} $::env(SCAN_FLOP_MAP)]

proc port_is_flop {inst} {
  return [expr {[lsearch -exact $::port_flops [[$inst getMaster] getName]] >= 0}]
}

# Flops that take an input port straight or through one gate
proc port_loads {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[port_is_flop $inst]} {
      lappend found $inst
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach next [[$output getNet] getITerms] {
        if {[$next isInputSignal] && [port_is_flop [$next getInst]]} {
          lappend found [$next getInst]
        }
      }
    }
  }
  return $found
}

# Registers of the ports matching PATTERN, each with its pin location. An input that nothing
# reads (cmd_data[27:8]) has none, and with STRICT 0 neither may one whose loads lie deeper
# (result_ready, which reaches the result registers through their enable logic).
proc port_registers {pattern {strict 1}} {
  set wanted {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found || $net eq "NULL"} {
      error "port [$bterm getName] has no pin or no net"
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set flops [port_loads $net]
      set read [llength [$net getITerms]]
    } else {
      set flops {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [port_is_flop [$iterm getInst]]} {
          lappend flops [$iterm getInst]
        }
      }
      set read 1
    }
    if {![llength $flops] && $read && $strict} {
      error "port [$bterm getName] has no register"
    }
    foreach inst $flops {
      lappend wanted [list $inst $x $y]
    }
  }
  return $wanted
}

# REGISTERS AND THEIR PIN X
set wanted [port_registers tile_*]
# A register of several pins goes to the mean of their x
set pins_of [dict create]
set inst_of [dict create]
foreach item $wanted {
  lassign $item inst x
  dict lappend pins_of [$inst getName] $x
  dict set inst_of [$inst getName] $inst
}
set registers {}
set shared {}
dict for {name xs} $pins_of {
  set item [list [dict get $inst_of $name] [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]]
  if {[llength $xs] > 1} {
    lappend shared $item
  } else {
    lappend registers $item
  }
}
set registers [lsort -integer -index 1 $registers]

# ROWS UNDER THE NORTH EDGE
set top_rows {}
foreach row [$block getRows] {
  lappend top_rows [list [[$row getBBox] yMin] [$row getOrient]]
}
set top_rows [lrange [lsort -integer -decreasing -unique -index 0 $top_rows] 0 [expr {$port_rows - 1}]]

# Deal the registers to the rows in x order, then pack each row without overlap, no further
# than port_reach beyond the outer pins. A register shared by pins takes the row at the edge.
set count [llength $top_rows]
set first_site [expr {([lindex $registers 0 1] - $port_reach - [$core xMin]) / $site_width}]
set last_site [expr {([lindex $registers end 1] + $port_reach - [$core xMin]) / $site_width}]
set index 0
foreach item $registers {
  lappend row_items([expr {$index % $count}]) $item
  incr index
}
foreach item $shared {
  lappend row_items(0) $item
}
set row_items(0) [lsort -integer -index 1 $row_items(0)]
set placed 0
set worst 0
for {set row 0} {$row < $count} {incr row} {
  if {![info exists row_items($row)]} {
    continue
  }
  lassign [lindex $top_rows $row] y orient
  set sites {}
  set next $first_site
  foreach item $row_items($row) {
    lassign $item inst target
    set width [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width}]
    set site [expr {max(($target - [$core xMin]) / $site_width - $width / 2, $next)}]
    lappend sites $site
    set next [expr {$site + $width}]
  }
  set limit $last_site
  for {set i [expr {[llength $sites] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $row_items($row) $i 0]
    set width [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width}]
    set site [expr {min([lindex $sites $i], $limit - $width)}]
    lset sites $i $site
    set limit $site
  }
  if {[lindex $sites 0] < $first_site} {
    error "port row at [expr {$y / double($dbu)}] um overflows"
  }
  foreach item $row_items($row) site $sites {
    lassign $item inst target
    set x [expr {[$core xMin] + $site * $site_width}]
    $inst setOrient $orient
    $inst setLocation $x $y
    # FIRM is DEF's FIXED: placement, repair and routing leave it on its site
    $inst setPlacementStatus FIRM
    set centre [expr {$x + [[$inst getMaster] getWidth] / 2}]
    set worst [expr {max($worst, abs($centre - $target) + [$core yMax] - $y)}]
    incr placed
  }
}
array unset row_items
puts "ports: $placed registers of the tile ports placed under their pins, at most [format %.1f [expr {$worst / double($dbu)}]] um away"

# EAST EDGE
# Each command and result register takes the row nearest the mean y of its pins and is packed
# from the core edge westwards.
set east {}
set pins_of [dict create]
set inst_of [dict create]
foreach item [concat [port_registers cmd_* 0] [port_registers result_* 0]] {
  lassign $item inst x y
  dict lappend pins_of [$inst getName] $y
  dict set inst_of [$inst getName] $inst
}
set rows_by_y {}
foreach row [$block getRows] {
  lappend rows_by_y [list [[$row getBBox] yMin] [$row getOrient]]
}
set rows_by_y [lsort -integer -unique -index 0 $rows_by_y]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_fill [dict create]
set placed 0
set worst 0
dict for {name ys} $pins_of {
  set inst [dict get $inst_of $name]
  set target [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - $row_height / 2}]
  set best ""
  foreach row $rows_by_y {
    lassign $row y orient
    set distance [expr {abs($y - $target)}]
    set used [expr {[dict exists $row_fill $y] ? [dict get $row_fill $y] : 0}]
    # A full row passes its register on to the next nearest
    set cost [expr {$distance + $used * $row_height / 2}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $y $orient $used]
    }
  }
  lassign $best cost y orient used
  set width [[$inst getMaster] getWidth]
  set x [expr {[$core xMax] - $used - $width}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict set row_fill $y [expr {[$core xMax] - $x}]
  set worst [expr {max($worst, [$core xMax] - $x + abs($y - $target))}]
  incr placed
}
puts "ports: $placed registers of the command and result ports placed beside their pins, at most [format %.1f [expr {$worst / double($dbu)}]] um away"
