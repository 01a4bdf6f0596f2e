# Places each SRAM's address, enable, write and write-data registers, the memory test's registers
# of its pair and its read capture register in the channel rows next to its pins, each register
# in the row nearest the y of the pin that it serves and packed out from the pin edge. The SRAM
# drives DOUT into at most 64 fF, so the capture flops must sit right at the pins. Each SRAM
# fills its own half of the channel and leaves the middle to the wires running north.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_clearance [expr {2 * $site_width}]

set ::flop_masters [string map {: " "} $::env(SCAN_FLOP_MAP)]

proc is_flop {inst} {
  return [expr {[lsearch -exact $::flop_masters [[$inst getMaster] getName]] >= 0}]
}

proc pin_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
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

# SRAMS AND THEIR CHANNELS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    if {![regexp {u_bank_t[01]_b([0-3])} [$inst getName] -> bank]} {
      error "SRAM [$inst getName] has no bank in its name"
    }
    if {[$inst getOrient] ni {R90 R270}} {
      error "SRAM [$inst getName] is not turned to face a vertical channel"
    }
    lappend srams [list $inst $bank]
  }
}

set wanted_by [dict create]
set channels_of [dict create]
foreach item $srams {
  lassign $item sram bank
  set wanted {}
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[regexp {^A_DOUT} $pin]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [is_flop [$load getInst]]} {
          lappend wanted [list [$load getInst] [pin_y $iterm]]
        }
      }
    } elseif {[regexp {^A_(BIST_)?(ADDR|DIN|BM|MEN|WEN|REN|EN)} $pin]} {
      foreach inst [input_registers $iterm] {
        lappend wanted [list $inst [pin_y $iterm]]
      }
    }
  }
  dict set wanted_by [$sram getName] $wanted
  foreach entry $wanted {
    dict set channels_of [[lindex $entry 0] getName] $bank 1
  }
}

# PLACEMENT
set placed 0
set shared 0
set farthest 0
set claimed [dict create]
foreach item $srams {
  lassign $item sram bank
  set box [$sram getBBox]
  set pins_east [expr {[$sram getOrient] eq "R90"}]

  # A register that serves SRAMs of more than one channel is left to the placer
  set registers {}
  foreach entry [lsort -integer -index 1 [dict get $wanted_by [$sram getName]]] {
    set name [[lindex $entry 0] getName]
    if {[dict exists $claimed $name]} {
      continue
    }
    dict set claimed $name 1
    if {[dict size [dict get $channels_of $name]] > 1} {
      incr shared
      continue
    }
    lappend registers $entry
  }

  # This SRAM's half of each channel row beside its pin edge: the next free x and the limit
  set halves [dict create]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} {
      continue
    }
    if {$pins_east && [$row_box xMin] >= [$box xMax] && [$row_box xMin] - [$box xMax] < 10 * $dbu} {
      set middle [expr {([$row_box xMin] + [$row_box xMax]) / 2}]
      set start [expr {[$row_box xMin] + $pin_clearance}]
      dict set halves [$row_box yMin] [list $start $middle [$row getOrient] [$row_box xMin]]
    } elseif {!$pins_east && [$row_box xMax] <= [$box xMin] && [$box xMin] - [$row_box xMax] < 10 * $dbu} {
      set middle [expr {([$row_box xMin] + [$row_box xMax]) / 2}]
      set start [expr {[$row_box xMax] - $pin_clearance}]
      dict set halves [$row_box yMin] [list $start $middle [$row getOrient] [$row_box xMin]]
    }
  }
  if {[dict size $halves] < 20} {
    error "only [dict size $halves] channel rows beside [$sram getName]"
  }

  # Each register goes to the free row nearest its pin, packed from the pin edge
  foreach entry $registers {
    lassign $entry inst target
    set width [expr {(([[$inst getMaster] getWidth] + $site_width - 1) / $site_width) * $site_width}]
    set best ""
    foreach y [dict keys $halves] {
      lassign [dict get $halves $y] next middle orient origin
      set fits [expr {$pins_east ? $next + $width <= $middle : $next - $width >= $middle}]
      if {!$fits} {
        continue
      }
      set distance [expr {abs($y + $row_height / 2 - $target)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $y
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "the channel beside [$sram getName] is full"
    }
    lassign [dict get $halves $best] next middle orient origin
    if {$pins_east} {
      set x [expr {$origin + (($next - $origin + $site_width - 1) / $site_width) * $site_width}]
      dict set halves $best [list [expr {$x + $width}] $middle $orient $origin]
    } else {
      set x [expr {$origin + (($next - $width - $origin) / $site_width) * $site_width}]
      dict set halves $best [list $x $middle $orient $origin]
    }
    $inst setOrient $orient
    $inst setLocation $x $best
    # FIRM is DEF's FIXED: placement, repair and routing leave it on its site
    $inst setPlacementStatus FIRM
    set farthest [expr {max($farthest, $best_distance)}]
    incr placed
  }
}
puts [format "channels: %d registers placed beside the SRAM pins, at most %.1f um from their pin's row, %d that serve several channels left to the placer" \
  $placed [expr {$farthest / double($dbu)}] $shared]
