# ARRAY EDGE BAND
# Sign-off checks the kit's SRAM as a black box and keeps only the well shapes that lie within
# 3 um of other wells. Cells in the row against the array edge of an R0 SRAM bring its bit-line
# NWells into the check without their taps, and each floating NWell then breaks NW.b1 against
# its neighbour. The rows are cut and a hard blockage is placed 4 um above that edge, so that
# no cell, filler included, has its well within reach.
set edge_band 4.0
set block [ord::get_db_block]
set band [ord::microns_to_dbu $edge_band]
set edges 0
set cut 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $band}]
  set right [expr {[$box xMax] + $band}]
  set top [expr {[$box yMax] + $band}]
  odb::dbBlockage_create $block $left [$box yMax] $right $top
  incr edges

  # Split each row that reaches into the band
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $top || [$row_box yMax] <= [$box yMax]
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
    set west_sites [expr {($left - $x0) / $step}]
    set east_start [expr {$x0 + (($right - $x0 + $step - 1) / $step) * $step}]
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
if {$edges != 4} {
  error "found $edges R0 SRAMs, expected 4"
}
puts "sram edges: $edges bands of $edge_band um, $cut rows cut"
