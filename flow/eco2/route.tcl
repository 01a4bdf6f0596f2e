source [file dirname [info script]]/../eco/common.tcl

# SCRATCH DESIGN
# Every untouched net stands as special wiring, which the routers leave alone and route around.
# Only the touched nets are regular, so only they are routed.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_INPUT)
source $::env(ECO_FASTROUTE_TCL)
set block [eco_block]
set folder [file dirname $::env(ECO_OUTPUT)]

# Touched nets, and those released because they run over a spare in use
set touched {}
foreach file $::env(ECO_NETS) {
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    lappend touched [lindex [split $line " "] 0]
  }
  close $stream
}
set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {[$net getName] ni $touched} {
      error "net [$net getName] has pins and is neither held nor listed"
    }
    incr regular
  }
}
eco_note "$regular nets to route, [llength $touched] listed"

# ROUTE
global_route -congestion_report_file $folder/congestion.rpt
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $folder/antenna.rpt]
eco_note "detailed route: $violations violations, $antennas antenna violations"
if {$violations || $antennas} {
  error "the touched nets did not route clean"
}

write_def $::env(ECO_OUTPUT)
