# COMMANDS
SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# The layout flow runs on the router in place of OpenROAD.
ROUTER_EXE := $(shell command -v $(ROUTER))
TOOL_VERSIONS = $(shell $(SYNTHESIS) --version; $(ROUTER) -version; $(EQUIVALENCE) --version)

# Clock tree options of the router beyond OpenROAD's: skew bounded to 150 ps, and the clock
# latency that the flow sets on the SRAM clock pins built as real skew.
ROUTER_CTS_OPTIONS := -max_skew 0.15 -latency_as_skew

# Parasitics setup for every layout stage and report, with the router's estimates held to the
# extraction rules. Without it the clock tree was built on slower wires than extraction found,
# and 0.2 ns of the SRAM clock advance and the hold margin were lost after routing.
ROUTER_PARASITICS_TCL := $(CURDIR)/tools/parasitics.tcl

# Trials that the flow takes back: trial clock trees for its choice of tree (flow/pre_cts.tcl) and
# the power stage's recovery where it keeps no change (flow/recover_power.tcl)
ROUTER_TRIALS_TCL := $(CURDIR)/tools/trials.tcl

# Timing repair of the routed design on extracted parasitics, sourced by the flow's hook after
# detailed routing
ROUTER_ROUTED_REPAIR_TCL := $(CURDIR)/tools/routed_repair.tcl

# Setup repair after the clock tree, on both outlines: only the router's steps that change a few
# cells at a time, each timed. Without it the repair after the tree sized cells on paths that met,
# across the whole design. The flow gets it as REPAIR_OPTIONS, and the clock tree stage hashes it.
ROUTER_REPAIR_OPTIONS := -few_cells

# An error line of the router: a Tcl error that ended the script, or a message of the error class,
# which the router prints even where the script catches the error. Every layout stage fails when its
# log holds one. The router's exit status is no guide: without -exit it ends with 0 after such an
# error.
ROUTER_ERROR_PATTERN := ^(Error: |\[ERROR [A-Z]+-[0-9]+\])
