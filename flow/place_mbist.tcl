# Keeps the memory test controller in a fence in the logic band just north of the SRAM row, at
# the middle of the four channel mouths, so that its nets to the channel registers stay short
# and alike. Its channel registers are already fixed beside the SRAM pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fence_density 0.5
set fence_aspect 3.0

# Top of the SRAM row and its edge blockages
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
set bottom [expr {[$core yMin] + (($bottom - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]

# CONTROLLER CELLS
set members {}
set area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_tiles.u_mbist.* $name] || [string match u_tiles.u_mbist.g_pair* $name]} {
    continue
  }
  if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
    continue
  }
  lappend members $inst
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
if {[llength $members] == 0} {
  error "no memory test controller cells found"
}

# FENCE
set height [expr {sqrt($area / $fence_density / $fence_aspect)}]
set height [expr {int(ceil($height / $row_height)) * $row_height}]
set width [expr {int(ceil($area / $fence_density / $height))}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set x0 [expr {$centre - $width / 2}]
set x1 [expr {$x0 + $width}]
set y1 [expr {$bottom + $height}]
set region [odb::dbRegion_create $block mbist_controller]
odb::dbBox_create $region $x0 $bottom $x1 $y1
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region mbist_controller]
foreach inst $members {
  $group addInst $inst
}
puts [format "mbist: %d controller cells fenced in %.1f x %.1f um at (%.1f, %.1f)" [llength $members] \
  [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [expr {$x0 / double($dbu)}] \
  [expr {$bottom / double($dbu)}]]
