source $::env(FLOORPLAN_DIR)/slices.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Row orientation by height
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# Registers by array name, index and bit
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.+?)\[(\d+)\](\S*?)\[(\d+)\]} $name -> prefix index middle bit]} {
    dict set registers [list $prefix $index $middle $bit] $inst
  }
}

set placed 0
foreach column $slice_columns {
  lassign $column prefix index middle bits x row
  set x_dbu [expr {round($x * $dbu)}]
  for {set bit 0} {$bit < $bits} {incr bit} {
    set key [list $prefix $index $middle $bit]
    if {![dict exists $registers $key]} {
      error "no register $prefix\[$index\]$middle\[$bit\]"
    }
    set inst [dict get $registers $key]
    set y_dbu [expr {[$core yMin] + ($row + $bit) * $row_height}]
    if {![dict exists $row_orient $y_dbu]} {
      error "no row at [expr {$y_dbu / double($dbu)}] um for $prefix\[$index\]$middle\[$bit\]"
    }
    $inst setOrient [dict get $row_orient $y_dbu]
    $inst setLocation $x_dbu $y_dbu
    # FIRM is DEF's FIXED: placement, repair and routing leave it on its site
    $inst setPlacementStatus FIRM
    incr placed
  }
}
puts "slices: $placed registers placed in [llength $slice_columns] columns"
