# gatesyn tools/synth.tcl OUT_DIR CALIPERS THREADS SDC RTL_FILES..
lassign $argv out calipers threads sdc
set sources [lrange $argv 4 end]
file mkdir $out
set_thread_count $threads

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

# The library bars its gating cell, which the clock_gate wrapper instantiates on purpose.
unset_dont_use sg13g2_slgcp_1

# REGISTERS
# Registers stay as the RTL names them, so that sign-off's register-by-register checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Logic is optimised across the units but grouped back into them, so that every cell name starts
# with its unit's instance path and the placement can find a unit's cells by pattern.
set_keep_hierarchy -all -across
set_reset_inputs {rst_n ring_rst_n}
read_rtl -top tusker_cge -parameter CALIPERS=$calipers {*}$sources
link_design

# A gate whose enable is tied high would be taken out, so every kit gate is held.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir /opt/signoff $sdc

# Buffer trees with slack are left for placement to rebuild.
set_layout_estimate -figures {hand_over 0.1}

# BUILD
synthesize -stages $out/stages
write_netlist -flat -paths $out/tusker_cge.v

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 20 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# CELLS BY UNIT
# Buffers and ties are counted apart, as the sign-off size check leaves them out of the logic cells.
set counts {}
set netlist [open $out/tusker_cge.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(sg13g2_\w+|RM_\w+)\s+\\?(\S+)} $line -> master name]} continue
    set unit [lindex [split $name .] 0]
    if {![string match u_* $unit] || $unit eq $name} { set unit top }
    switch -glob $master {
        RM_* { set kind macros }
        sg13g2_buf_* - sg13g2_dlygate* { set kind buffers }
        sg13g2_tie* { set kind ties }
        sg13g2_*df* - sg13g2_*dl* { set kind flops }
        default { set kind other }
    }
    dict incr counts $unit,$kind
    dict incr counts total,$kind
}
close $netlist

set report [open $out/units.txt w]
puts $report [format "%-12s %8s %8s %8s %8s %6s" unit logic flops buffers ties macros]
set units [lsort [lsearch -all -inline -not [lsort -unique [lmap key [dict keys $counts] {lindex [split $key ,] 0}]] total]]
foreach unit [concat $units total] {
    foreach kind {flops other buffers ties macros} {
        set $kind [expr {[dict exists $counts $unit,$kind] ? [dict get $counts $unit,$kind] : 0}]
    }
    puts $report [format "%-12s %8d %8d %8d %8d %6d" $unit [expr {$flops + $other}] $flops $buffers $ties $macros]
}
close $report
