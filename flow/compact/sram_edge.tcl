# EDGE BANDS
# Sign-off checks the kit's SRAM as a black box and keeps only the well shapes that lie within
# 3 um of other wells, so cells near an array edge bring its bit-line NWells into the check
# without their taps. Each array edge inside the core gets a hard blockage 4 um deep, and the
# rows under it are cut, so that no cell, filler included, has its well within reach. An edge on
# the core boundary needs none. A turned SRAM's pin edge gets the same band: the rows meet it end
# on, and each row's NWell then came 1.6 um from the SRAM's own NWell at that edge (NW.b1 asks
# for 1.8 um).
set edge_band 4.0
set block [ord::get_db_block]
set core [$block getCoreArea]
set band [ord::microns_to_dbu $edge_band]
set edges 0
set cut 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set west [list [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]]
  set east [list [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]]
  switch [$inst getOrient] {
    R0 { set areas [list [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]]] }
    MX { set areas [list [list [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]]] }
    R90 { set areas [list $west $east] }
    R270 { set areas [list $east $west] }
    default { error "SRAM [$inst getName] in orientation [$inst getOrient] has no known array edge" }
  }
  foreach area $areas {
    lassign $area left bottom right top
    if {$right <= [$core xMin] || $left >= [$core xMax] || $top <= [$core yMin] || $bottom >= [$core yMax]} {
      continue
    }
    odb::dbBlockage_create $block $left $bottom $right $top
    incr edges

    # Split each row that reaches into the band
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] >= $top || [$row_box yMax] <= $bottom
          || [$row_box xMax] <= $left || [$row_box xMin] >= $right} {
        continue
      }
      set site [$row getSite]
      set step [lindex [$row getSpacing] 0]
      set name [$row getName]
      set origin [$row getOrigin]
      set orient [$row getOrient]
      set x0 [lindex $origin 0]
      set y0 [lindex $origin 1]
      set west_sites [expr {max(0, ($left - $x0) / $step)}]
      set west_sites [expr {min($west_sites, [$row getSiteCount])}]
      set east_start [expr {$x0 + (max(0, $right - $x0) + $step - 1) / $step * $step}]
      set east_sites [expr {([$row_box xMax] - $east_start) / $step}]
      odb::dbRow_destroy $row
      if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient HORIZONTAL $west_sites $step
      }
      if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start $y0 $orient HORIZONTAL $east_sites $step
      }
      incr cut
    }
  }
}
puts "sram edges: $edges bands of $edge_band um, $cut rows cut"
