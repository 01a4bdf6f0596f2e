# CLOCK TREE
# The kit's Liberty allows a fanout of 8, and that limit holds on the clock nets too, so no
# leaf cluster may take more than 8 sinks. CTS_ARGS replaces the flow's own arguments, so
# every option is repeated here. ROUTER_CTS_OPTIONS comes from the tool settings.
# No buffer distance is given: with one of 160 um the tree grew to 40 levels and 4 ns of
# latency, against 13 levels and 1.9 ns without.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -repair_clock_nets $(ROUTER_CTS_OPTIONS)
export PRE_CTS_TCL = $(LAYOUT_DIR)/pre_cts.tcl

# Timing is repaired in the hook after the tree, once the constraints have been read again
# with propagated clocks, so that the port budgets count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_DIR)/post_cts.tcl

# The placement's setup repair times the design on a trial tree built with the same arguments
export TRIAL_TREE_ARGS = $(CTS_ARGS)
