source [file dirname [info script]]/common.tcl
read_db $::env(ECO_INPUT)
eco_read_start_map
set block [eco_block]
set db [ord::get_db]

# FILL OF RELEASE 1.0
# Each fill cell goes back on its own site unless a new cell covers part of it
set taken [dict create]
foreach inst [$block getInsts] {
  if {![eco_is_start $inst]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set kept 0
set dropped 0
set stream [open $::env(ECO_START_FILL)]
while {[gets $stream line] >= 0} {
  lassign $line name master x y orient status
  set width [[$db findMaster $master] getWidth]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  $inst setSourceType DIST
  incr kept
}
close $stream
eco_note "$kept fill cells of release 1.0 kept, $dropped under new cells"

# NEW FILL
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement
eco_check_start

set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    incr fill
  }
}
eco_note "[expr {$fill - $kept}] fill cells added, $fill in all"
eco_write
