source [file dirname [info script]]/common.tcl
read_db $::env(ECO_INPUT)
eco_read_start_map
set block [eco_block]
set db [ord::get_db]

# GRID OVER THE LOGIC BAND
# The band starts above the hard blockages at the SRAM array edges, so no island lands in a channel
set core [$block getCoreArea]
set bottom [$core yMin]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set bottom [expr {max($bottom, [[$blockage getBBox] yMax])}]
  }
}
set columns $::env(ECO_SPARE_COLUMNS)
set rows $::env(ECO_SPARE_ROWS)
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - $bottom}]

# WIRES OVER THE ROWS
# Metal1 and Metal2 shapes and first vias of the routed nets, counted in bins of one row by 10 um.
# A spare's pins need room there, and the detailed router moves the wires that it meets.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin_width [expr {10 * [eco_dbu]}]
set crowd [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [[$wire getBBox] yMax] < $bottom} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getBottomLayer] getName] : [[$shape getTechLayer] getName]}]
    if {$layer ni {Metal1 Metal2}} {
      continue
    }
    set row [expr {([$shape yMin] + [$shape yMax]) / 2 / $row_height}]
    for {set bin [expr {[$shape xMin] / $bin_width}]} {$bin <= [$shape xMax] / $bin_width} {incr bin} {
      dict incr crowd "$row,$bin"
    }
  }
}

# Shapes over an island of WIDTH at XY, two rows high
proc crowding {xy width} {
  lassign $xy x y
  set count 0
  set row [expr {$y / $::row_height}]
  for {set bin [expr {($x - $width / 2) / $::bin_width}]} {$bin <= ($x + $width / 2) / $::bin_width} {incr bin} {
    foreach key [list "$row,$bin" "[expr {$row + 1}],$bin"] {
      if {[dict exists $::crowd $key]} {
        incr count [dict get $::crowd $key]
      }
    }
  }
  return $count
}

# ISLANDS
# Each island stands at the least crowded place within ECO_SPARE_SHIFT um of its grid point.
# Every input is held low: the flops stay in reset with their clock and scan enable off.
set island_width 0
foreach {master count} $::env(ECO_SPARE_CELLS) {
  set island_width [expr {$island_width + $count * [[$db findMaster $master] getWidth]}]
}
set island_width [expr {$island_width / 2}]
set shift [expr {$::env(ECO_SPARE_SHIFT) * [eco_dbu]}]
set step [expr {2 * $bin_width}]
set spares {}
set island_cells {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set grid_x [expr {round([$core xMin] + ($column + 0.5) * $width / $columns)}]
    set grid_y [expr {round($bottom + ($row + 0.5) * $height / $rows)}]
    set best ""
    for {set dx -$shift} {$dx <= $shift} {incr dx $step} {
      for {set dy -$shift} {$dy <= $shift} {incr dy [expr {2 * $row_height}]} {
        set xy [list [expr {$grid_x + $dx}] [expr {$grid_y + $dy}]]
        set score [crowding $xy $island_width]
        if {$best eq "" || $score < [lindex $best 0]} {
          set best [list $score {*}$xy]
        }
      }
    }
    lassign $best score x y
    set prefix "spare_${column}_${row}"
    set inputs {}
    set offset 0
    foreach {master count} $::env(ECO_SPARE_CELLS) {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_[string map {sg13g2_ ""} $master]_$index"]
        dict set ::eco_where [$inst getName] [list [expr {$x + $offset}] $y]
        set offset [expr {$offset + [[$inst getMaster] getWidth]}]
        lappend spares $inst
        lappend island_cells $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
    }
    set tie_count [expr {([llength $inputs] + $::eco_fanout - 1) / $::eco_fanout}]
    for {set index 0} {$index < $tie_count} {incr index} {
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${prefix}_tie_$index"]
      set net [odb::dbNet_create $block "${prefix}_tie_net_$index"]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs [expr {$index * $::eco_fanout}] [expr {($index + 1) * $::eco_fanout - 1}]] {
        $iterm connect $net
      }
      dict set ::eco_where [$tie getName] [list [expr {$x + $offset}] $y]
      set offset [expr {$offset + [[$tie getMaster] getWidth]}]
      lappend island_cells $tie
      $net setDoNotTouch 1
    }
  }
}
eco_note "[llength $spares] spare cells and [expr {[llength $island_cells] - [llength $spares]}] tie cells in [expr {$rows * $columns}] islands"

# PLACEMENT
# FIRM is written as FIXED, and dont_touch keeps repair from sizing or removing them
eco_legalize $island_cells
eco_check_start
foreach inst $island_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

set stream [open [file dirname $::env(ECO_OUTPUT)]/spare_cells.csv w]
puts $stream "name,type,x,y"
foreach inst $island_cells {
  lassign [$inst getLocation] x y
  puts $stream [join [list [$inst getName] [[$inst getMaster] getName] [eco_um $x] [eco_um $y]] ,]
}
close $stream
eco_write
