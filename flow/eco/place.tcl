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

# LOGIC BAND
# The controller's neighbours can lie over the SRAM row, so its registers and clock gates start
# above the row. The channel registers and the logic follow their neighbours.
set band_bottom 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set band_bottom [expr {max($band_bottom, [[$blockage getBBox] yMax])}]
  }
}
set band_cells 0
foreach cell [dict get $::patch cells] {
  set plain [dict get $cell name]
  set name [eco_db_name $plain]
  if {![dict exists $::eco_where $name]} {
    continue
  }
  if {[dict get $cell role] ni {register clock_gate}} {
    continue
  }
  foreach pattern $::env(ECO_CHANNEL_CELLS) {
    if {[string match $pattern $plain]} {
      set plain ""
    }
  }
  foreach pattern $::env(ECO_BAND_CELLS) {
    if {$plain ne "" && [string match $pattern $plain]} {
      lassign [dict get $::eco_where $name] x y
      dict set ::eco_where $name [list $x [expr {max($y, $band_bottom)}]]
      incr band_cells
      break
    }
  }
}
eco_note "$band_cells controller cells start at y >= [eco_um $band_bottom] um"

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
