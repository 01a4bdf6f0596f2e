# CONSTRAINTS ON THE BUILT TREE
# The flow no longer holds the SDC path here, so the functional SDC comes from FUNC_SDC_FILE.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_def $::env(RESULTS_DIR)/4_cts.def
