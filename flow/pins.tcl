set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Ports of a name pattern, bus bits in index order
proc ports_by_pattern {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq ""} {
      error "no port matches $pattern"
    }
    lappend found {*}[lsort -dictionary $matched]
  }
  return $found
}

# Spread ports evenly along an edge between two coordinates (um), snapped to the track pitch.
# A pin's location is the centre of its shape, so each pin stands half its length inside the
# edge to keep the whole shape within the die.
proc place_along {edge ports from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}]
  set die_height [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach port $ports {
    set position [expr {$from + $index * $step}]
    switch $edge {
      north {
        set x [expr {round($position / 0.48) * 0.48}]
        place_pin -pin_name $port -layer Metal2 -location [list $x [expr {$die_height - 0.5}]] -pin_size {0.2 1.0}
      }
      east {
        set y [expr {round($position / 0.42) * 0.42}]
        place_pin -pin_name $port -layer Metal3 -location [list [expr {$die_width - 0.5}] $y] -pin_size {1.0 0.2}
      }
      west {
        set y [expr {round($position / 0.42) * 0.42}]
        place_pin -pin_name $port -layer Metal3 -location [list 0.5 $y] -pin_size {1.0 0.2}
      }
    }
    incr index
  }
}

set centre [expr {$die_width / 2}]

# NORTH: TILE STREAM, CLOCK AND RESET, TILE REQUEST
place_along north [ports_by_pattern {tile_tdata* tile_tuser* tile_tvalid tile_tlast tile_tready}] \
  [expr {$centre - 420}] [expr {$centre - 40}]
place_along north {clk} $centre $centre
place_along north {rst_n} [expr {$centre + 20}] [expr {$centre + 20}]
place_along north [ports_by_pattern {tile_req_valid tile_req_tag* tile_req_x* tile_req_y* tile_req_ready}] \
  [expr {$centre + 60}] [expr {$centre + 200}]

# EAST: COMMAND AND RESULT
place_along east [ports_by_pattern {cmd_valid cmd_data* cmd_ready}] \
  [expr {0.56 * $die_height}] [expr {0.66 * $die_height}]
place_along east [ports_by_pattern {result_valid result_data* result_last result_ready}] \
  [expr {0.70 * $die_height}] [expr {0.80 * $die_height}]

# WEST: TEST, THEN RING
place_along west [ports_by_pattern {test_mode scan_en scan_in* scan_out*}] \
  [expr {0.50 * $die_height}] [expr {0.60 * $die_height}]
place_along west [ports_by_pattern {ring_in_valid ring_in_data* ring_clk ring_rst_n ring_out_valid ring_out_data*}] \
  [expr {0.66 * $die_height}] [expr {0.76 * $die_height}]

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    error "port [$bterm getName] has no place"
  }
}
