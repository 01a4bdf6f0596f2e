export DESIGN_NAME = tusker_cge
export PLATFORM = ihp-sg13g2
export LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# NETLIST AND CONSTRAINTS
# SYNTH_NETLIST_FILES and SDC_FILE are given by the make rule that starts the flow.

# LIBRARIES
SRAM_NAME = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Scan twins of the flops that synthesis uses
export SCAN_CHAINS_CLK = 8
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2

# FLOORPLAN
# floorplan.py writes floorplan.mk, macros.tcl and slices.tcl into FLOORPLAN_DIR
export FLOORPLAN_DIR ?= $(LAYOUT_DIR)
include $(FLOORPLAN_DIR)/floorplan.mk
export MAKE_TRACKS = $(LAYOUT_DIR)/tracks.tcl
export IO_CONSTRAINTS = $(LAYOUT_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/post_floorplan.tcl
# Synthesis buffers are taken out at the floorplan and placement buffers the nets again. Timing
# repair before placement strung long buffer chains on the reset net.
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export POST_TAPCELL_TCL = $(LAYOUT_DIR)/post_tapcell.tcl
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/post_pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(LAYOUT_DIR)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/post_detail_place.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(LAYOUT_DIR)/fastroute.tcl

# REPAIR
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100
# The global route's estimates read setup about 0.6 ns worse than the extracted wires, and its
# repair sized thousands of cells on paths that met after routing (6,501 on the full outline of
# the release 4.0 netlist). The routed repair stage on extracted wires takes its place.
export SKIP_INCREMENTAL_REPAIR = 1

# LATER STAGES
include $(LAYOUT_DIR)/cts.mk
include $(LAYOUT_DIR)/route.mk
