source [file dirname [info script]]/common.tcl
read_db $::env(ECO_INPUT)
set folder [file dirname $::env(ECO_OUTPUT)]

# Fill of release 1.0, which goes back where no new cell stands
set stream [open $folder/start_fill.txt w]
foreach inst [[eco_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    puts $stream [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}
close $stream

set before [llength [[eco_block] getInsts]]
remove_fillers
eco_note "removed [expr {$before - [llength [[eco_block] getInsts]]}] fill cells, [llength [[eco_block] getInsts]] cells left"

eco_write_start_map $folder
eco_write
