# GLOBAL ROUTE
# Layer adjustments and the signal layers are set in fastroute.tcl, which placement reads too.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/post_global_route.tcl

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_DIR)/post_detail_route.tcl

# FILL
# Plain fill cells only, because the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_FILLCELL_TCL = $(LAYOUT_DIR)/post_fill_route.tcl
