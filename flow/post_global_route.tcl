# STAGE FIGURES
# Worst of both corners, on global-route parasitics
set summary [open $::env(REPORTS_DIR)/5_1_grt_summary.txt w]
puts $summary "setup WNS [format %.3f [sta::worst_slack -max]] ns"
puts $summary "setup TNS [format %.3f [sta::total_negative_slack -max]] ns"
puts $summary "hold WNS [format %.3f [sta::worst_slack -min]] ns"
puts $summary "hold TNS [format %.3f [sta::total_negative_slack -min]] ns"
puts $summary "antenna violations [check_antennas]"
close $summary
report_checks -path_delay max -group_path_count 20 -digits 3 > $::env(REPORTS_DIR)/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $::env(REPORTS_DIR)/5_1_grt_hold.rpt

write_def $::env(RESULTS_DIR)/5_1_grt.def
