source [file dirname [info script]]/common.tcl
read_db $::env(ECO_INPUT)
eco_read_patch
eco_read_start_map
set block [eco_block]

set new_cells {}
foreach inst [$block getInsts] {
  if {![eco_is_placed $inst]} {
    lappend new_cells $inst
  }
}
eco_estimate $new_cells

# LOGIC BAND UNITS
# The controller's neighbours can lie over the SRAM row, so its cells start above the row
set band_bottom 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set band_bottom [expr {max($band_bottom, [[$blockage getBBox] yMax])}]
  }
}
set band_cells 0
foreach cell [dict get $::patch cells] {
  set name [dict get $cell name]
  set unit [dict get $cell unit]
  if {![dict exists $::eco_where $name]} {
    continue
  }
  foreach pattern $::env(ECO_BAND_UNITS) {
    if {[string match $pattern $unit]} {
      lassign [dict get $::eco_where $name] x y
      dict set ::eco_where $name [list $x [expr {max($y, $band_bottom)}]]
      incr band_cells
      break
    }
  }
}
eco_note "$band_cells cells of the logic band units start at y >= [eco_um $band_bottom] um"

# PLACEMENT
eco_legalize $new_cells
eco_check_start

# Cells in the channels, between the pin edges of a pair
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend channels [$blockage getBBox]
  }
}
set in_channels 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  foreach box $channels {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      incr in_channels
      break
    }
  }
}
eco_note "[llength $new_cells] new cells placed, $in_channels of them in the channels"
eco_write
