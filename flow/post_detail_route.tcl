# REPAIR ON EXTRACTED WIRES
# The tool settings name the routed repair script, where the router has one.
if {[info exists ::env(ROUTED_REPAIR_TCL)] && $::env(ROUTED_REPAIR_TCL) ne ""} {
  source $::env(ROUTED_REPAIR_TCL)
}

write_def $::env(RESULTS_DIR)/5_2_route.def
