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
