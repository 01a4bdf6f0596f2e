# Spare cells for later metal-only changes: islands on a regular grid over the logic band, each
# a fixed set of gates and two resettable scan flops. Every input is held low by a tie cell, so
# the flops stay in reset with their clock and scan enable off and join no scan chain.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_columns 8
set spare_rows 5
set spare_cells {sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_2 1 sg13g2_sdfrbpq_1 2}
set tie_fanout 8

# LOGIC BAND
# From the top of the SRAM row and its edge blockages to the core top
set bottom [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bottom [expr {max($bottom, [[$inst getBBox] yMax])}]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set bottom [expr {max($bottom, [[$blockage getBBox] yMax])}]
  }
}
set band_height [expr {[$core yMax] - $bottom}]
set band_width [expr {[$core xMax] - [$core xMin]}]

# Row origins and orientations by y
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Boxes already taken by fixed registers and fences
set ::taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc island_free {x0 y0 x1 y1} {
  foreach box $::taken {
    lassign $box left lower right upper
    if {$x0 < $right && $x1 > $left && $y0 < $upper && $y1 > $lower} {
      return 0
    }
  }
  return 1
}

# ISLANDS
set island_width 0
set island_inputs 0
foreach {master count} $spare_cells {
  set island_width [expr {$island_width + $count * [[$db findMaster $master] getWidth]}]
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr island_inputs $count
    }
  }
}
set tie_width [[$db findMaster sg13g2_tielo] getWidth]
set island_width [expr {$island_width + (($island_inputs + $tie_fanout - 1) / $tie_fanout) * $tie_width}]
set spares 0
set ties 0
set table {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set grid_x [expr {[$core xMin] + round(($column + 0.5) * $band_width / $spare_columns) - $island_width / 2}]
    set grid_x [expr {[$core xMin] + (($grid_x - [$core xMin]) / $site_width) * $site_width}]
    set grid_y [expr {$bottom + round(($row + 0.5) * $band_height / $spare_rows)}]
    set grid_y [expr {[$core yMin] + (($grid_y - [$core yMin]) / $row_height) * $row_height}]

    # Nearest free row, searched up and down from the grid point
    set y ""
    for {set step 0} {$step < 40} {incr step} {
      foreach candidate [list [expr {$grid_y + $step * $row_height}] [expr {$grid_y - $step * $row_height}]] {
        if {![dict exists $row_orient $candidate]} {
          continue
        }
        if {[island_free $grid_x $candidate [expr {$grid_x + $island_width}] [expr {$candidate + $row_height}]]} {
          set y $candidate
          break
        }
      }
      if {$y ne ""} {
        break
      }
    }
    if {$y eq ""} {
      error "no free row for spare island $column $row"
    }

    set prefix "spare_${column}_${row}"
    set inputs {}
    set x $grid_x
    set island {}
    foreach {master count} $spare_cells {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_[string map {sg13g2_ ""} $master]_$index"]
        lappend island $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
        incr spares
      }
    }
    set tie_count [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
    for {set index 0} {$index < $tie_count} {incr index} {
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${prefix}_tie_$index"]
      set net [odb::dbNet_create $block "${prefix}_tie_net_$index"]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend island $tie
      incr ties
    }

    # FIRM is written as FIXED, and dont_touch keeps repair from sizing or removing them
    foreach inst $island {
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      lappend table [list [$inst getName] [[$inst getMaster] getName] \
        [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]]
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    lappend ::taken [list $grid_x $y $x [expr {$y + $row_height}]]
  }
}
global_connect

set stream [open $::env(RESULTS_DIR)/spare_cells.csv w]
puts $stream "name,type,x,y"
foreach line $table {
  puts $stream [join $line ,]
}
close $stream
puts "spares: $spares spare cells and $ties tie cells in [expr {$spare_rows * $spare_columns}] islands"
