# Evens out the routed clock trees on extracted wires: the router's repair_clock_tree reroutes the
# nets that it changes and extracts again, keeps a round only where the timing holds, and leaves the
# SRAM clock advance, which the tree carries as skew on purpose. Sourced by the flow's power stage
# (flow/recover_power.tcl) as even_clock_trees.
proc even_clock_trees {} {
  repair_clock_tree -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
}
