LAYOUT_BUILD ?= $(BUILD)/layout
LAYOUT_RUN ?= $(LAYOUT_BUILD)/run
LAYOUT_THREADS ?= 6
FLOORPLAN_DIR ?= flow
LAYOUT_RESULTS = $(LAYOUT_RUN)/results/ihp-sg13g2/$(TOP)/base
LAYOUT_REPORTS = $(LAYOUT_RUN)/reports/ihp-sg13g2/$(TOP)/base
LAYOUT_SOURCES := $(wildcard flow/*.tcl flow/*.mk flow/*.py)
PLATFORM_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

# The flow scripts run on the router, and every stage writes its database and DEF.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(LAYOUT_RUN)) \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FUNC_SDC)) \
    OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(LAYOUT_THREADS)

PLACED_DEF = $(LAYOUT_RESULTS)/3_place.def
PLACED_NETLIST = $(LAYOUT_RESULTS)/3_place.v
FLOORPLAN_DEF = $(LAYOUT_RESULTS)/2_floorplan.def

# Equivalence and the early sign-off read the placed design, scan chains included.
EQ_NETLIST = $(PLACED_NETLIST)
EARLY_INPUT = $(PLACED_DEF)

.PHONY: floorplan-files place-picture

# FLOORPLAN FILES
# Run by hand when the netlist changes at RTL freeze; the outputs are committed.
floorplan-files: $(SYNTH_NETLIST)
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) \
	    --lef $(wordlist 2,3,$(PLATFORM_LEFS)) \
	    --scan-map "$$(sed -n '/^export SCAN_FLOP_MAP/,/[^\\]$$/p' flow/config.mk | sed 's/.*= //; s/\\//' | tr -d '\n')" \
	    --out flow

# PLACEMENT
place: $(LAYOUT_BUILD)/place.pass

$(LAYOUT_BUILD)/place.sha256: $(SYNTH_NETLIST) $(FUNC_SDC) $(LAYOUT_SOURCES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(shell $(ROUTER) -version))

$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_BUILD)/place.sha256
	rm -rf $(LAYOUT_RUN)
	mkdir -p $(LAYOUT_RUN)
	$(LAYOUT_FLOW) place > $(LAYOUT_RUN)/flow.log 2>&1 || { tail -n 40 $(LAYOUT_RUN)/flow.log; exit 1; }
	grep -E '^scan:|^channels:|^slices:' $(LAYOUT_RUN)/flow.log

$(LAYOUT_BUILD)/place.pass: $(PLACED_DEF) $(PLACED_NETLIST)
	rm -f $@
	LIB_FILES="$(STD_LIB) $(SRAM_LIB)" LEF_FILES="$(PLATFORM_LEFS)" DEF_FILE=$(PLACED_DEF) SDC_FILE=$(FUNC_SDC) \
	    $(ROUTER_EXE) -exit -threads $(LAYOUT_THREADS) flow/check_place.tcl > $(LAYOUT_BUILD)/check_place.log 2>&1 \
	    || { grep -E '^FAIL|Error' $(LAYOUT_BUILD)/check_place.log; exit 1; }
	$(call time_corner,slow,$(STD_LIB) $(SRAM_LIB),$(PLACED_DEF))
	$(call time_corner,fast,$(STD_FAST_LIB) $(SRAM_FAST_LIB),$(PLACED_DEF))
	cat $(LAYOUT_BUILD)/timing/summary_slow.txt $(LAYOUT_BUILD)/timing/summary_fast.txt
	touch $@

STD_FAST_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_FAST_LIB = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

# time_corner CORNER LIBS DEF
define time_corner
CORNER=$1 LIB_FILES="$2" LEF_FILES="$(PLATFORM_LEFS)" DEF_FILE=$3 SDC_FILE=$(FUNC_SDC) \
REPORT_DIR=$(LAYOUT_BUILD)/timing \
    $(ROUTER_EXE) -exit -threads $(LAYOUT_THREADS) flow/report_timing.tcl > $(LAYOUT_BUILD)/timing_$1.log 2>&1 \
    || { tail -n 30 $(LAYOUT_BUILD)/timing_$1.log; exit 1; }
endef

place-picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(PLATFORM_LEFS)" DEF_FILE=$(PLACED_DEF) \
	IMAGE_FILE=$(abspath $(LAYOUT_BUILD))/place.png \
	    openroad -exit flow/picture.tcl > $(LAYOUT_BUILD)/picture.log 2>&1

# FLOORPLAN AND SCAN CHECK
floorplan-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
	    --config flow/config.mk --generated $(FLOORPLAN_DIR) --lef $(PLATFORM_LEFS)
