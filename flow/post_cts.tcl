# CONSTRAINTS ON THE BUILT TREE
# The flow no longer holds the SDC path here, so the functional SDC comes from FUNC_SDC_FILE.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# REPAIR
# Only the failing paths are repaired, a few cells at a time. The full outline's repair here sized
# cells across the whole design, most of them on paths that met.
repair_timing_helper {*}$::env(REPAIR_OPTIONS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_def $::env(RESULTS_DIR)/4_cts.def
