# SETUP WITH THE CLOCK GATES' LATENCY
# Registers behind different clock gates share the tree only down to their first common buffer,
# and the 5% derate takes the rest of each branch, up to 0.24 ns between the fit engine's
# instruction register and its multiplier. Ideal clocks at placement hide that, and the repair
# after the tree then had to size for it. The placed design is therefore repaired on a trial tree
# in a session of its own, and the cells that it sized are sized here before the real tree is
# built.
set trial_db 3_5_trial_tree.odb
set sizes_file $::env(RESULTS_DIR)/3_5_trial_sizes.txt
file delete $sizes_file
orfs_write_db $::env(RESULTS_DIR)/$trial_db
exec env TRIAL_DB_NAME=$trial_db TRIAL_SIZES_FILE=$sizes_file \
  {*}$::env(OPENROAD_CMD) $::env(LAYOUT_DIR)/trial_tree.tcl > $::env(LOG_DIR)/3_5_trial_tree.log 2>@1
file delete $::env(RESULTS_DIR)/$trial_db
if {![file exists $sizes_file]} {
  error "the trial tree wrote no sizes"
}

set block [ord::get_db_block]
set resized 0
foreach line [split [string trim [read [set sizes [open $sizes_file]]]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  incr resized
}
close $sizes
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "place latency: $resized cells resized from the trial tree's repair"
