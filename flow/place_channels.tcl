# Places each SRAM's address, enable, write and write-data registers, the memory test's registers
# of its pair and its read capture register in the channel rows next to its pins, each register as near as it can to the x of
# the pin that it serves. The SRAM drives DOUT into at most 64 fF, so the capture flops must
# sit right at the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set channel_rows 5

set ::flop_masters [string map {: " "} $::env(SCAN_FLOP_MAP)]

set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc is_flop {inst} {
  return [expr {[lsearch -exact $::flop_masters [[$inst getMaster] getName]] >= 0}]
}

# Pin centre x of an instance terminal
proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Flops that drive an SRAM input directly or through one gate
proc input_registers {iterm} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      lappend found $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      foreach source [[$input getNet] getITerms] {
        if {[$source isOutputSignal] && [is_flop [$source getInst]]} {
          lappend found [$source getInst]
        }
      }
    }
  }
  return $found
}

# Registers wanted by each SRAM, and the channels (by SRAM x) that want each register
set wanted_by [dict create]
set channels_of [dict create]
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getType] ne "BLOCK"} {
    continue
  }
  set wanted {}
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[regexp {^A_DOUT} $pin]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [is_flop [$load getInst]]} {
          lappend wanted [list [$load getInst] [pin_x $iterm]]
        }
      }
    } elseif {[regexp {^A_(BIST_)?(ADDR|DIN|BM|MEN|WEN|REN|EN)} $pin]} {
      foreach inst [input_registers $iterm] {
        lappend wanted [list $inst [pin_x $iterm]]
      }
    }
  }
  dict set wanted_by [$sram getName] $wanted
  foreach item $wanted {
    dict set channels_of [[lindex $item 0] getName] [[$sram getBBox] xMin] 1
  }
}

set placed 0
set shared 0
set claimed [dict create]
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$sram getBBox]
  set pins_north [expr {[$sram getOrient] eq "MX"}]

  # A register that serves SRAMs of more than one channel (the memory test's hold) is left to
  # the placer
  set wanted {}
  foreach item [dict get $wanted_by [$sram getName]] {
    set name [[lindex $item 0] getName]
    if {[dict size [dict get $channels_of $name]] > 1} {
      if {![dict exists $claimed $name]} {
        dict set claimed $name 1
        incr shared
      }
      continue
    }
    lappend wanted $item
  }
  set registers {}
  foreach item [lsort -integer -index 1 $wanted] {
    set inst [lindex $item 0]
    if {![dict exists $claimed [$inst getName]]} {
      dict set claimed [$inst getName] 1
      lappend registers $item
    }
  }

  # Channel rows that span the SRAM, nearest the pin edge first
  set candidates {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} {
      continue
    }
    if {$pins_north && [$row_box yMin] >= [$box yMax]} {
      lappend candidates [list [$row_box yMin] [expr {[$row_box yMin] - [$box yMax]}]]
    } elseif {!$pins_north && [$row_box yMax] <= [$box yMin]} {
      lappend candidates [list [$row_box yMin] [expr {[$box yMin] - [$row_box yMax]}]]
    }
  }
  set rows {}
  foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 [expr {$channel_rows - 1}]] {
    lappend rows [lindex $candidate 0]
  }
  if {[llength $rows] < $channel_rows} {
    error "only [llength $rows] channel rows span [$sram getName]"
  }

  # Deal the registers to the rows in x order, then pack each row without overlap
  set count [llength $rows]
  set index 0
  foreach item $registers {
    lappend row_items([expr {$index % $count}]) $item
    incr index
  }
  set first_site [expr {([$box xMin] - [$core xMin] + $site_width - 1) / $site_width}]
  set last_site [expr {([$box xMax] - [$core xMin]) / $site_width}]
  for {set row 0} {$row < $count} {incr row} {
    if {![info exists row_items($row)]} {
      continue
    }
    set y [lindex $rows $row]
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
      error "channel row at [expr {$y / double($dbu)}] um overflows under [$sram getName]"
    }
    foreach item $row_items($row) site $sites {
      set inst [lindex $item 0]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation [expr {[$core xMin] + $site * $site_width}] $y
      # FIRM is DEF's FIXED: placement, repair and routing leave it on its site
      $inst setPlacementStatus FIRM
      incr placed
    }
  }
  array unset row_items
}
puts "channels: $placed registers placed beside the SRAM pins, $shared that serve several channels left to the placer"
