# COMMANDS
SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# The layout flow runs on the router in place of OpenROAD.
ROUTER_EXE := $(shell command -v $(ROUTER))
TOOL_VERSIONS = $(shell $(SYNTHESIS) --version; $(ROUTER) -version; $(EQUIVALENCE) --version)
