# Paths into the registers whose next state the change rewires, and the electrical figures of
# the changed nets, at one corner a session on the final DEF and its SPEF
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(PARASITICS)

set corner $::env(CORNER)
set pins {}
set stream [open $::env(ECO_SPARE_MAP)]
gets $stream header
while {[gets $stream line] >= 0} {
  foreach load [lindex [split $line ,] 4] {
    lappend pins [get_pins $load]
  }
}
close $stream

set out [open $::env(REPORT_DIR)/changed_$corner.txt w]
foreach pin $pins {
  set name [get_full_name $pin]
  set setup [get_property [find_timing_paths -to $pin -path_delay max] slack]
  set hold [get_property [find_timing_paths -to $pin -path_delay min] slack]
  puts $out [format "%s %-44s setup slack %7.3f ns  hold slack %7.3f ns" $corner $name $setup $hold]
}
set nets [get_nets eco2_*]
set worst_slew 0
set worst_net ""
foreach net $nets {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_net [get_full_name $net]
    }
  }
}
puts $out [format "%s largest slew at a load of the %d new nets %.3f ns (%s)" $corner [llength $nets] $worst_slew $worst_net]
close $out
report_checks -path_delay max -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 3 > $::env(REPORT_DIR)/changed_setup_$corner.rpt
report_checks -path_delay min -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 3 > $::env(REPORT_DIR)/changed_hold_$corner.rpt
