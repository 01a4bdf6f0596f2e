# OUTLINES
# The full outline is the product's. The compact one lays the same netlist out in 85% of its
# area, with its own floorplan files, flow settings and build folder.
OUTLINE ?= full
ifeq ($(OUTLINE),compact)
LAYOUT_BUILD ?= $(BUILD)/compact
FLOORPLAN_DIR ?= flow/compact
LAYOUT_CONFIG := flow/compact/config.mk
OUTLINE_DIE := 2018.16 1261.35
OUTLINE_OPTIONS := --arrangement columns
else ifeq ($(OUTLINE),full)
LAYOUT_BUILD ?= $(BUILD)/layout
FLOORPLAN_DIR ?= flow
LAYOUT_CONFIG := flow/config.mk
OUTLINE_DIE := 2189.04 1368.15
OUTLINE_OPTIONS :=
else
$(error OUTLINE is full or compact, not $(OUTLINE))
endif
LAYOUT_RUN ?= $(LAYOUT_BUILD)/run
# Runs repeat exactly only at a fixed thread count, and the recorded layout was made with 8.
LAYOUT_THREADS ?= 8
LAYOUT_RESULTS = $(LAYOUT_RUN)/results/ihp-sg13g2/$(TOP)/base
LAYOUT_REPORTS = $(LAYOUT_RUN)/reports/ihp-sg13g2/$(TOP)/base
# Each stage hashes only the settings and scripts that it reads
CTS_SOURCES := flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl $(if $(filter compact,$(OUTLINE)),flow/compact/post_cts.tcl)
ROUTE_SOURCES := flow/route.mk $(wildcard flow/post_*_route.tcl)
ECO_SOURCES := flow/routed_eco.tcl flow/views/scale_spef.py
REPAIR_SOURCES := flow/routed_repair.tcl $(ECO_SOURCES)
POWER_SOURCES := flow/recover_power.tcl flow/clock_skew.tcl $(ECO_SOURCES)
FINAL_SOURCES := $(wildcard flow/*_final.tcl)
REPORT_SOURCES := flow/layout.mk flow/check_place.tcl flow/picture.tcl flow/write_views.tcl $(wildcard flow/report_*.tcl)
LAYOUT_SOURCES := $(filter-out $(CTS_SOURCES) $(ROUTE_SOURCES) $(REPAIR_SOURCES) $(POWER_SOURCES) $(FINAL_SOURCES) \
    $(REPORT_SOURCES), \
    $(wildcard flow/*.tcl flow/*.mk flow/*.py)) $(if $(filter compact,$(OUTLINE)),$(filter-out $(CTS_SOURCES),$(wildcard flow/compact/*)))
# The clock tree settings, which placement's trial tree uses too
include flow/cts.mk

PLATFORM_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

# The flow scripts run on the router, and every stage writes its database and DEF.
# layout_flow RUN_FOLDER: the flow's make with its work folder
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) WORK_HOME=$(abspath $1) \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FUNC_SDC)) \
    OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(LAYOUT_THREADS) ROUTER_CTS_OPTIONS="$(ROUTER_CTS_OPTIONS)" \
    LAYER_PARASITICS_FILE=$(ROUTER_PARASITICS_TCL) ROUTED_REPAIR_TCL=$(ROUTER_ROUTED_REPAIR_TCL) \
    REPAIR_OPTIONS="$(ROUTER_REPAIR_OPTIONS)" TRIALS_TCL=$(ROUTER_TRIALS_TCL)
LAYOUT_FLOW = $(call layout_flow,$(LAYOUT_RUN))

PLACED_DEF = $(LAYOUT_RESULTS)/3_place.def
PLACED_DB = $(LAYOUT_RESULTS)/3_place.odb
PLACED_NETLIST = $(LAYOUT_RESULTS)/3_place.v
FLOORPLAN_DEF = $(LAYOUT_RESULTS)/2_floorplan.def

# Equivalence and the early sign-off read the placed design, scan chains included.
EQ_NETLIST = $(PLACED_NETLIST)
EARLY_INPUT = $(PLACED_DEF)

.PHONY: floorplan-files place-picture cts grt route routed-repair power gds final views sram-clock stage-error-test

# FLOORPLAN FILES
# Run by hand when the netlist changes; the outputs are committed. The full outline is release
# 1.2's, frozen at its RTL freeze.
floorplan-files: $(SYNTH_NETLIST)
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --die $(OUTLINE_DIE) $(OUTLINE_OPTIONS) \
	    --lef $(wordlist 2,3,$(PLATFORM_LEFS)) \
	    --scan-map "$$(sed -n '/^export SCAN_FLOP_MAP/,/[^\\]$$/p' flow/config.mk | sed 's/.*= //; s/\\//' | tr -d '\n')" \
	    --out $(FLOORPLAN_DIR)

# PLACEMENT
place: $(LAYOUT_BUILD)/place.pass

# Placement's setup repair builds a trial tree with the clock tree stage's settings.
$(LAYOUT_BUILD)/place.sha256: $(SYNTH_NETLIST) $(FUNC_SDC) $(LAYOUT_SOURCES) flow/cts.mk flow/pre_cts.tcl \
    $(ROUTER_PARASITICS_TCL) $(ROUTER_TRIALS_TCL) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(shell $(ROUTER) -version) $(ROUTER_CTS_OPTIONS) $(ROUTER_REPAIR_OPTIONS))

$(PLACED_DEF) $(PLACED_NETLIST) $(PLACED_DB) &: $(LAYOUT_BUILD)/place.sha256
	rm -rf $(LAYOUT_RUN)
	mkdir -p $(LAYOUT_RUN)
	$(LAYOUT_FLOW) place > $(LAYOUT_RUN)/flow.log 2>&1 || { tail -n 40 $(LAYOUT_RUN)/flow.log; exit 1; }
	$(call router_errors,$(LAYOUT_RUN)/flow.log,$(PLACED_DEF) $(PLACED_NETLIST) $(PLACED_DB))
	grep -E '^scan:|^sram edges:|^channels:|^slices:|^gates:|^trees:|^ports:|^mbist:|^spares:|^place latency:' $(LAYOUT_RUN)/flow.log

$(LAYOUT_BUILD)/place.pass: $(PLACED_DEF) $(PLACED_NETLIST)
	rm -f $@
	LIB_FILES="$(CORNER_LIBS_slow)" LEF_FILES="$(PLATFORM_LEFS)" DEF_FILE=$(PLACED_DEF) SDC_FILE=$(FUNC_SDC) \
	    $(ROUTER_EXE) -exit -threads $(LAYOUT_THREADS) flow/check_place.tcl > $(LAYOUT_BUILD)/check_place.log 2>&1 \
	    || { grep -E '^FAIL|Error' $(LAYOUT_BUILD)/check_place.log; exit 1; }
	$(call router_errors,$(LAYOUT_BUILD)/check_place.log)
	$(call time_corner,slow,$(PLACED_DEF),$(LAYOUT_BUILD)/timing)
	$(call time_corner,fast,$(PLACED_DEF),$(LAYOUT_BUILD)/timing)
	cat $(LAYOUT_BUILD)/timing/summary_slow.txt $(LAYOUT_BUILD)/timing/summary_fast.txt
	$(call time_corner,slow,$(PLACED_DB),$(LAYOUT_BUILD)/timing-tree,,$(TRIAL_TREE_ARGS))
	sed 's/^/trial tree: /' $(LAYOUT_BUILD)/timing-tree/summary_slow.txt
	LIB_FILES="$(CORNER_LIBS_slow)" LEF_FILES="$(PLATFORM_LEFS)" LAYOUT_FILE=$(PLACED_DEF) SDC_FILE=$(FUNC_SDC) $(REPORT_RC) \
	    $(ROUTER_EXE) -exit -threads $(LAYOUT_THREADS) flow/report_steering.tcl > $(LAYOUT_BUILD)/timing/steering.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_BUILD)/timing/steering.log; exit 1; }
	$(call router_errors,$(LAYOUT_BUILD)/timing/steering.log)
	grep '^steering:' $(LAYOUT_BUILD)/timing/steering.log
	touch $@

# The layout flow and sign-off time the cells with the flow platform's copy of their Liberty, an
# earlier revision than the kit's, so the project's reports and views read the same files.
PLATFORM_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_FAST_LIB = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
SRAM_TYP_LIB = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
CORNER_LIBS_slow = $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)
CORNER_LIBS_fast = $(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIB)
# The typical corner is timed in the hand-off views alone, not in the layout's own checks.
CORNER_LIBS_typ = $(PLATFORM_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIB)

# Reports set up wire values as the flow does
REPORT_RC = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 LAYER_PARASITICS_FILE=$(ROUTER_PARASITICS_TCL)

# time_corner CORNER DESIGN REPORT_DIR [PARASITICS] [TREE_ARGS] [PERIOD]: one corner a session, as
# sign-off reads it. After the placement the clocks are ideal, later they are propagated. PARASITICS
# is empty for placement estimates, "extract" on a routed database, or a SPEF file. With TREE_ARGS a
# placed database is timed on a trial tree built with them in the session. PERIOD sets clk's period
# (the 117.5 MHz product's 8.51 ns).
define time_corner
@mkdir -p $3
CORNER=$1 LIB_FILES="$(CORNER_LIBS_$1)" LEF_FILES="$(PLATFORM_LEFS)" LAYOUT_FILE=$2 SDC_FILE=$(FUNC_SDC) \
CLOCK_TREE_BUILT=$(if $(findstring /3_place,$2),0,1) PARASITICS=$4 REPORT_DIR=$3 $(REPORT_RC) \
TRIAL_TREE_ARGS="$5" PRE_CTS_FILE=flow/pre_cts.tcl TRIALS_TCL=$(ROUTER_TRIALS_TCL) CLK_PERIOD=$6 \
    $(ROUTER_EXE) -exit -threads $(LAYOUT_THREADS) flow/report_timing.tcl > $3/timing_$1.log 2>&1 \
    || { tail -n 30 $3/timing_$1.log; exit 1; }
$(call router_errors,$3/timing_$1.log)
endef

# sram_clock CORNER DESIGN REPORT_DIR [PARASITICS]: SRAM clock advance and SRAM input hold, fails when
# either is out of its range
define sram_clock
@mkdir -p $3
CORNER=$1 LIB_FILES="$(CORNER_LIBS_$1)" LEF_FILES="$(PLATFORM_LEFS)" LAYOUT_FILE=$2 SDC_FILE=$(FUNC_SDC) \
PARASITICS=$4 REPORT_DIR=$3 $(REPORT_RC) \
    $(ROUTER_EXE) -exit -threads $(LAYOUT_THREADS) flow/report_sram_clock.tcl > $3/sram_clock_$1.log 2>&1 \
    || { tail -n 30 $3/sram_clock_$1.log; exit 1; }
$(call router_errors,$3/sram_clock_$1.log)
endef

# picture DEF PNG, small enough to commit with a run record
PICTURE_WIDTH ?= 480
define picture
QT_QPA_PLATFORM=offscreen LEF_FILES="$(PLATFORM_LEFS)" DEF_FILE=$1 IMAGE_FILE=$(abspath $2) IMAGE_WIDTH=$(PICTURE_WIDTH) \
    openroad -exit flow/picture.tcl > $(basename $2)_picture.log 2>&1
endef

# stage_inputs FROM_RESULTS TO_RUN FILES: a stage starts in a fresh folder from copies of the
# results that it reads
define stage_inputs
rm -rf $2
mkdir -p $2/results/ihp-sg13g2/$(TOP)/base
cp $(addprefix $1/,$3) $2/results/ihp-sg13g2/$(TOP)/base/
endef

# router_errors LOG [OUTPUTS]: fails when LOG can't be read or holds an error line of the router
# (ROUTER_ERROR_PATTERN). The outputs are removed first, because the next make call would take them
# as made.
router_errors = @$(call router_log_check,$1,$2)
define router_log_check
grep -n -E '$(ROUTER_ERROR_PATTERN)' $1; case $$? in \
    1) ;; \
    0) echo "$1: the router reported an error"; rm -f $2; exit 1 ;; \
    *) echo "$1: log not readable"; rm -f $2; exit 1 ;; \
esac
endef

# STAGE ERROR TEST
# A script that stops on an error, run once by the flow's run target as the routed repair and power
# stages start it, and once by the router alone without -exit, which then ends with exit status 0.
# The test passes only when the stages' log check fails both logs and a missing one, and passes the
# log of a clean session.
ERROR_TEST_DIR ?= $(BUILD)/stage-error-test

stage-error-test:
	rm -rf $(ERROR_TEST_DIR)
	mkdir -p $(ERROR_TEST_DIR)
	printf 'puts "stage error test"\n' > $(ERROR_TEST_DIR)/clean.tcl
	printf 'puts "stage error test"\nread_db $(abspath $(ERROR_TEST_DIR))/missing.odb\nputs "not reached"\n' \
	    > $(ERROR_TEST_DIR)/error.tcl
	$(call layout_flow,$(ERROR_TEST_DIR)/clean) run RUN_SCRIPT=$(abspath $(ERROR_TEST_DIR))/clean.tcl \
	    RUN_LOG_NAME_STEM=clean > $(ERROR_TEST_DIR)/clean.log 2>&1
	$(call router_errors,$(ERROR_TEST_DIR)/clean.log)
	$(call layout_flow,$(ERROR_TEST_DIR)/error) run RUN_SCRIPT=$(abspath $(ERROR_TEST_DIR))/error.tcl \
	    RUN_LOG_NAME_STEM=error > $(ERROR_TEST_DIR)/flow_error.log 2>&1; \
	    echo "flow session with the error: exit status $$?"
	$(ROUTER_EXE) -no_splash $(ERROR_TEST_DIR)/error.tcl < /dev/null > $(ERROR_TEST_DIR)/router_error.log 2>&1; \
	    echo "router session with the error, without -exit: exit status $$?"
	! grep -q 'not reached' $(ERROR_TEST_DIR)/flow_error.log $(ERROR_TEST_DIR)/router_error.log
	for log in flow_error router_error missing; do \
	    if ( $(call router_log_check,$(ERROR_TEST_DIR)/$$log.log) ); then \
	        echo "FAIL: the check passed $$log.log"; exit 1; fi; \
	done
	@echo "PASS: the check failed both sessions with the error and the missing log, and passed the clean one"

place-picture: $(PLACED_DEF)
	$(call picture,$(PLACED_DEF),$(LAYOUT_BUILD)/place.png)

# FLOORPLAN AND SCAN CHECK
floorplan-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
	    --config flow/config.mk --generated $(FLOORPLAN_DIR) --lef $(PLATFORM_LEFS) --outline $(OUTLINE)
	python3 scripts/check_straps.py --def $(PLACED_DEF)

# CLOCK TREE
CTS_RUN = $(LAYOUT_BUILD)/cts
CTS_RESULTS = $(CTS_RUN)/results/ihp-sg13g2/$(TOP)/base
CTS_DB = $(CTS_RESULTS)/4_cts.odb
CTS_DEF = $(CTS_RESULTS)/4_cts.def

cts: $(LAYOUT_BUILD)/cts.pass

$(LAYOUT_BUILD)/cts.sha256: $(PLACED_DB) $(FUNC_SDC) $(sort flow/config.mk $(LAYOUT_CONFIG)) $(CTS_SOURCES) \
    $(ROUTER_TRIALS_TCL) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(shell $(ROUTER) -version) $(ROUTER_CTS_OPTIONS) $(ROUTER_REPAIR_OPTIONS))

$(CTS_DB) $(CTS_DEF) &: $(LAYOUT_BUILD)/cts.sha256
	$(call stage_inputs,$(LAYOUT_RESULTS),$(CTS_RUN),3_place.odb 3_place.sdc)
	$(call layout_flow,$(CTS_RUN)) do-cts > $(CTS_RUN)/flow.log 2>&1 || { tail -n 40 $(CTS_RUN)/flow.log; exit 1; }
	$(call router_errors,$(CTS_RUN)/flow.log,$(CTS_DB) $(CTS_DEF))

$(LAYOUT_BUILD)/cts.pass: $(CTS_DB) $(CTS_DEF)
	rm -f $@
	$(call time_corner,slow,$(CTS_DB),$(CTS_RUN)/timing)
	$(call time_corner,fast,$(CTS_DB),$(CTS_RUN)/timing)
	cat $(CTS_RUN)/timing/summary_slow.txt $(CTS_RUN)/timing/summary_fast.txt
	$(call sram_clock,slow,$(CTS_DB),$(CTS_RUN)/timing)
	$(call sram_clock,fast,$(CTS_DB),$(CTS_RUN)/timing)
	cat $(CTS_RUN)/timing/sram_clock_summary_slow.txt $(CTS_RUN)/timing/sram_clock_summary_fast.txt
	touch $@

# SRAM clock check on any database or DEF with a clock tree: make sram-clock SRAM_CLOCK_DESIGN=...
SRAM_CLOCK_DESIGN ?= $(CTS_DB)
SRAM_CLOCK_DIR ?= $(LAYOUT_BUILD)/sram-clock
sram-clock:
	$(call sram_clock,slow,$(SRAM_CLOCK_DESIGN),$(SRAM_CLOCK_DIR))
	$(call sram_clock,fast,$(SRAM_CLOCK_DESIGN),$(SRAM_CLOCK_DIR))
	cat $(SRAM_CLOCK_DIR)/sram_clock_summary_slow.txt $(SRAM_CLOCK_DIR)/sram_clock_summary_fast.txt

# ROUTING
# Global and detailed routing run in folders of their own. With one folder, rerunning global
# routing removed the routed database, whose time make had read already, and the routed stage was
# skipped in the same make call whenever the global route came out as before.
GRT_RUN = $(LAYOUT_BUILD)/grt
GRT_RESULTS = $(GRT_RUN)/results/ihp-sg13g2/$(TOP)/base
GRT_REPORTS = $(GRT_RUN)/reports/ihp-sg13g2/$(TOP)/base
GRT_DB = $(GRT_RESULTS)/5_1_grt.odb
ROUTE_RUN = $(LAYOUT_BUILD)/route
ROUTE_RESULTS = $(ROUTE_RUN)/results/ihp-sg13g2/$(TOP)/base
ROUTED_DB = $(ROUTE_RESULTS)/5_route.odb
ROUTED_DEF = $(ROUTE_RESULTS)/5_3_fillcell.def

grt: $(GRT_DB)

$(LAYOUT_BUILD)/grt.sha256: $(CTS_DB) $(sort flow/config.mk $(LAYOUT_CONFIG)) flow/fastroute.tcl $(ROUTE_SOURCES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(shell $(ROUTER) -version))

# Global routing stops with an error on overflow, so a database here has none.
$(GRT_DB): $(LAYOUT_BUILD)/grt.sha256
	$(call stage_inputs,$(CTS_RESULTS),$(GRT_RUN),4_cts.odb 4_cts.sdc)
	$(call layout_flow,$(GRT_RUN)) do-5_1_grt > $(GRT_RUN)/grt.log 2>&1 || { tail -n 40 $(GRT_RUN)/grt.log; exit 1; }
	$(call router_errors,$(GRT_RUN)/grt.log,$(GRT_DB))
	grep -E 'GRT-0096|GRT-0097|Total overflow|overflow' $(GRT_RUN)/grt.log | tail -n 5 || true
	cat $(GRT_REPORTS)/5_1_grt_summary.txt

route: $(LAYOUT_BUILD)/route.pass

# Detailed routing reads the settings and hooks that the global route's stamp hashes, so its own
# stamp takes that stamp in. A change there reruns both stages, even where the global route
# comes out as before.
$(LAYOUT_BUILD)/route.sha256: $(GRT_DB) $(LAYOUT_BUILD)/grt.sha256 $(ROUTER_ROUTED_REPAIR_TCL) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))

$(ROUTED_DB) $(ROUTED_DEF) &: $(LAYOUT_BUILD)/route.sha256
	$(call stage_inputs,$(GRT_RESULTS),$(ROUTE_RUN),5_1_grt.odb 5_1_grt.sdc)
	$(call layout_flow,$(ROUTE_RUN)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    > $(ROUTE_RUN)/route.log 2>&1 || { tail -n 40 $(ROUTE_RUN)/route.log; exit 1; }
	$(call router_errors,$(ROUTE_RUN)/route.log,$(ROUTED_DB) $(ROUTED_DEF))

$(LAYOUT_BUILD)/route.pass: $(ROUTED_DB) $(ROUTED_DEF)
	rm -f $@
	grep -E 'Total number of violations|antenna violations|Found [0-9]+ net violations' $(ROUTE_RUN)/route.log | tail -n 6
	$(call time_corner,slow,$(ROUTED_DB),$(ROUTE_RUN)/timing,extract)
	$(call time_corner,fast,$(ROUTED_DB),$(ROUTE_RUN)/timing,extract)
	cat $(ROUTE_RUN)/timing/summary_slow.txt $(ROUTE_RUN)/timing/summary_fast.txt
	$(call sram_clock,slow,$(ROUTED_DB),$(ROUTE_RUN)/timing,extract)
	$(call sram_clock,fast,$(ROUTED_DB),$(ROUTE_RUN)/timing,extract)
	cat $(ROUTE_RUN)/timing/sram_clock_summary_slow.txt $(ROUTE_RUN)/timing/sram_clock_summary_fast.txt
	touch $@

# ROUTED REPAIR AND POWER RECOVERY
# Both stages time the views' RC corners on extracted wires, with a setup floor of 0.1 ns at slow.
# The routed repair takes setup to the floor and repairs slew and capacitance, and the power
# recovery then downsizes cells off the critical paths. Each lists the cells that it changed in
# <stem>_cells.txt of its reports and sums them up in one log line.

# Sign-off times the slow corner at maximum and the fast one at minimum RC: the flow's extraction
# rules with the capacitance scaled by these factors and the resistance as extracted.
RC_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
RC_SCALE_slow := 1.12
RC_SCALE_fast := 0.88
RC_CORNERS = SCALE_SPEF=$(abspath flow/views/scale_spef.py) RC_SCALE_SLOW=$(RC_SCALE_slow) RC_SCALE_FAST=$(RC_SCALE_fast)

REPAIR_RUN = $(LAYOUT_BUILD)/repair
REPAIR_RESULTS = $(REPAIR_RUN)/results/ihp-sg13g2/$(TOP)/base
REPAIR_DB = $(REPAIR_RESULTS)/5_4_repair.odb
REPAIR_SDC = $(REPAIR_RESULTS)/5_4_repair.sdc

routed-repair: $(REPAIR_DB)

$(LAYOUT_BUILD)/repair.sha256: $(ROUTED_DB) $(REPAIR_SOURCES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(shell $(ROUTER) -version) $(RC_SCALE_slow) $(RC_SCALE_fast))

$(REPAIR_DB) $(REPAIR_SDC) &: $(LAYOUT_BUILD)/repair.sha256
	$(call stage_inputs,$(ROUTE_RESULTS),$(REPAIR_RUN),5_route.odb 5_route.sdc)
	$(call layout_flow,$(REPAIR_RUN)) run RUN_SCRIPT=$(abspath flow/routed_repair.tcl) RUN_LOG_NAME_STEM=5_4_repair \
	    $(RC_CORNERS) > $(REPAIR_RUN)/repair.log 2>&1 || { tail -n 40 $(REPAIR_RUN)/repair.log; exit 1; }
	$(call router_errors,$(REPAIR_RUN)/repair.log,$(REPAIR_DB) $(REPAIR_SDC))
	grep '^repair:' $(REPAIR_RUN)/repair.log

POWER_RUN = $(LAYOUT_BUILD)/power
POWER_RESULTS = $(POWER_RUN)/results/ihp-sg13g2/$(TOP)/base
POWER_DB = $(POWER_RESULTS)/5_5_power.odb
POWER_SDC = $(POWER_RESULTS)/5_5_power.sdc

# The power stage ends by trimming the clock skew to the outline's limit less a margin. The stage
# reads the spread with the 5% late derate on its own extraction, sign-off without the derate on
# its own. On the compact they read 0.1816 and 0.182 ns before the trim and 0.1408 and 0.1463 ns
# after one to 10 ps less than the limit.
CLOCK_SKEW_MARGIN := 0.02
# The trim keeps the registers' clock slew at slow within this (ns). The tree's worst read 0.122 ns
# at slow where sign-off read 76.6 ps at typical on the compact, so 0.20 ns stands for about 126 ps
# there, under sign-off's 150 ps.
CLOCK_SKEW_SLEW := 0.20

power: $(POWER_DB)

$(LAYOUT_BUILD)/power.sha256: $(REPAIR_DB) $(REPAIR_SDC) $(POWER_SOURCES) $(ROUTER_TRIALS_TCL) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(shell $(ROUTER) -version) $(RC_SCALE_slow) $(RC_SCALE_fast) $(LAYOUT_SKEW_LIMIT) $(CLOCK_SKEW_MARGIN) $(CLOCK_SKEW_SLEW))

$(POWER_DB) $(POWER_SDC) &: $(LAYOUT_BUILD)/power.sha256
	$(call stage_inputs,$(REPAIR_RESULTS),$(POWER_RUN),5_4_repair.odb 5_4_repair.sdc)
	$(call layout_flow,$(POWER_RUN)) run RUN_SCRIPT=$(abspath flow/recover_power.tcl) RUN_LOG_NAME_STEM=5_5_power \
	    $(RC_CORNERS) CLOCK_SKEW_LIMIT=$(LAYOUT_SKEW_LIMIT) CLOCK_SKEW_MARGIN=$(CLOCK_SKEW_MARGIN) \
	    CLOCK_SKEW_SLEW=$(CLOCK_SKEW_SLEW) > $(POWER_RUN)/power.log 2>&1 || { tail -n 40 $(POWER_RUN)/power.log; exit 1; }
	$(call router_errors,$(POWER_RUN)/power.log,$(POWER_DB) $(POWER_SDC))
	grep '^power:' $(POWER_RUN)/power.log

# FINAL DATABASE, EXTRACTION AND GDS
# Sign-off reads the DEF and the GDS from the fixed names below.
FINAL_RUN = $(LAYOUT_BUILD)/final
FINAL_RESULTS = $(FINAL_RUN)/results/ihp-sg13g2/$(TOP)/base
FINAL_DEF = $(FINAL_RUN)/$(TOP).def
FINAL_GDS = $(FINAL_RUN)/$(TOP).gds
FINAL_SPEF = $(FINAL_RESULTS)/6_final.spef

gds final: $(LAYOUT_BUILD)/final.pass

$(LAYOUT_BUILD)/final.sha256: $(POWER_DB) $(POWER_SDC) $(FINAL_SOURCES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(shell $(ROUTER) -version))

# The finish step reads the routed design as 5_route
$(FINAL_DEF) $(FINAL_GDS) $(FINAL_SPEF) &: $(LAYOUT_BUILD)/final.sha256
	$(call stage_inputs,$(POWER_RESULTS),$(FINAL_RUN),5_5_power.odb 5_5_power.sdc)
	mv $(FINAL_RESULTS)/5_5_power.odb $(FINAL_RESULTS)/5_route.odb
	mv $(FINAL_RESULTS)/5_5_power.sdc $(FINAL_RESULTS)/5_route.sdc
	$(call layout_flow,$(FINAL_RUN)) do-finish > $(FINAL_RUN)/finish.log 2>&1 || { tail -n 40 $(FINAL_RUN)/finish.log; exit 1; }
	$(call router_errors,$(FINAL_RUN)/finish.log,$(FINAL_SPEF))
	$(call layout_flow,$(FINAL_RUN)) do-gds > $(FINAL_RUN)/gds.log 2>&1 || { tail -n 40 $(FINAL_RUN)/gds.log; exit 1; }
	$(call router_errors,$(FINAL_RUN)/gds.log)
	cp $(FINAL_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(FINAL_RESULTS)/6_final.gds $(FINAL_GDS)

$(LAYOUT_BUILD)/final.pass: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_SPEF)
	rm -f $@
	$(call time_corner,slow,$(FINAL_DEF),$(FINAL_RUN)/timing,$(FINAL_SPEF))
	$(call time_corner,fast,$(FINAL_DEF),$(FINAL_RUN)/timing,$(FINAL_SPEF))
	cat $(FINAL_RUN)/timing/summary_slow.txt $(FINAL_RUN)/timing/summary_fast.txt
	$(call time_corner,slow,$(FINAL_DEF),$(FINAL_RUN)/timing-117,$(FINAL_SPEF),,$(PRODUCT_117_PERIOD))
	$(call sram_clock,slow,$(FINAL_DEF),$(FINAL_RUN)/timing,$(FINAL_SPEF))
	$(call sram_clock,fast,$(FINAL_DEF),$(FINAL_RUN)/timing,$(FINAL_SPEF))
	cat $(FINAL_RUN)/timing/sram_clock_summary_slow.txt $(FINAL_RUN)/timing/sram_clock_summary_fast.txt
	$(call picture,$(FINAL_DEF),$(FINAL_RUN)/$(TOP).png)
	touch $@

# HAND-OFF VIEWS
# The views' scripts sit in flow/views, outside the placement's sources. VIEW_DIR holds the
# hand-off files alone, VIEW_WORK the logs and the read-back checks. Besides the sign-off corners
# slow and fast, the views hold a typical corner (typ): the typical Liberty files with the
# parasitics as extracted, capacitance unscaled.
VIEW_DIR ?= $(LAYOUT_BUILD)/views
VIEW_WORK ?= $(LAYOUT_BUILD)/views-work
VIEW_THREADS ?= 4
# The same layout is handed off as the 117.5 MHz product too, with its own SDCs.
PRODUCT_117_PERIOD := 8.51
VIEW_SCRIPTS := flow/layout.mk flow/write_views.tcl $(wildcard flow/views/*) flow/place_slices.tcl \
    $(FLOORPLAN_DIR)/slices.tcl scripts/check_slices.py
VIEW_SDC = $(VIEW_WORK)/func_views.sdc
# The sign-off configurations' shared part, which lists the inputs that are lawfully unread
VIEW_ALLOW := signoff/common.toml
VIEW_CHECK = $(VIEW_WORK)/check
VIEW_TOP := $(TOP)_top
RELEASE ?= release 4.3
RELEASE_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git diff --quiet HEAD 2>/dev/null || echo -modified)

# Fill cells of the final layout, which hold no devices and stay out of the netlists
FILL_MASTERS := sg13g2_fill_1 sg13g2_fill_2

# A port group's worst slack through the model may differ from the block's by this much (ns).
# Inputs came within 25 ps. Outputs may also read lower by the reference register's late less
# early arrival, because the block credits the clock path that the launching register shares
# with the reference register and the model can't. Reset recovery reads higher through the model,
# which folds the clock latency that the reset bound ignores into its arcs.
VIEW_SLACK_BOUND := 0.03
# The tile inputs' nets run about 1 mm from the north pins to the loader's registers beside the
# SRAM channels (78 to 187 fF a pin in the slow model). The model stands for such a net by a
# lumped pin capacitance and arcs taken from the pin, and so splits the driver and wire delay
# otherwise than the block's own timing with the net's full RC. Its slack may read up to this
# much lower (ns), which is safe for the SoC, and never higher than the general bound.
VIEW_LONG_PORT_BOUND := 0.06

# INTEGRATION READ-BACK
# A wrapper puts a kit register at every port, placed on the hand-off budgets, and is timed from
# the kit and the views folder alone: with the block's LEF and Liberty (model), and with its
# netlist and SPEF (flat). The wrapper's registers differ from the hand-off SDC's ports only by
# their drivers' 5% derate, so the model reads within this much of the model's own read-back (ns).
INTEGRATION_BOUND := 0.01
INTEGRATION_DIR = $(VIEW_WORK)/integration
INTEGRATION_TOP := $(TOP)_wrapper
KIT_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
KIT_LIBS_slow := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_LIBS_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
KIT_LIBS_typ := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_SRAM_LEF := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
# The flat session reads the block's SPEF under the wrapper, whose own nets have none, and the
# SPEF's port nodes meet the wrapper's drivers without a resistor between them. Those two
# messages are expected there and no other.
FLAT_WARNINGS := STA-3192 STA-3366

views: $(VIEW_WORK)/done

$(VIEW_WORK)/done: $(LAYOUT_BUILD)/final.pass $(VIEW_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) $(VIEW_ALLOW)
	rm -rf $(VIEW_DIR) $(VIEW_WORK)
	mkdir -p $(VIEW_DIR) $(VIEW_CHECK) $(INTEGRATION_DIR)
	LEF_FILES="$(PLATFORM_LEFS)" LAYOUT_FILE=$(FINAL_DEF) RULES_FILE=$(RC_RULES) SPEF_FILE=$(VIEW_WORK)/extracted.spef \
	    $(ROUTER_EXE) -exit -threads $(VIEW_THREADS) flow/views/extract_corner.tcl > $(VIEW_WORK)/extract.log 2>&1 \
	    || { tail -n 30 $(VIEW_WORK)/extract.log; exit 1; }
	$(call router_errors,$(VIEW_WORK)/extract.log)
	python3 flow/views/scale_spef.py --factor $(RC_SCALE_slow) $(VIEW_WORK)/extracted.spef $(VIEW_DIR)/$(TOP)_slow.spef
	python3 flow/views/scale_spef.py --factor $(RC_SCALE_fast) $(VIEW_WORK)/extracted.spef $(VIEW_DIR)/$(TOP)_fast.spef
	mv $(VIEW_WORK)/extracted.spef $(VIEW_DIR)/$(TOP)_typ.spef
	sed '/set_driving_cell/d' $(FUNC_SDC) > $(VIEW_SDC)
	$(call write_view,slow)
	$(call write_view,fast)
	$(call write_view,typ)
	$(call handoff_sdc,func,slow,$(FUNC_SDC))
	$(call handoff_sdc,func,fast,$(FUNC_SDC))
	$(call handoff_sdc,func,typ,$(FUNC_SDC))
	$(call handoff_sdc,shift,slow,$(SHIFT_SDC))
	$(call handoff_sdc,shift,fast,$(SHIFT_SDC))
	$(call handoff_sdc,shift,typ,$(SHIFT_SDC))
	$(call handoff_sdc,func,slow,$(FUNC_SDC),$(PRODUCT_117_PERIOD))
	$(call handoff_sdc,func,fast,$(FUNC_SDC),$(PRODUCT_117_PERIOD))
	$(call handoff_sdc,func,typ,$(FUNC_SDC),$(PRODUCT_117_PERIOD))
	$(call handoff_sdc,shift,slow,$(SHIFT_SDC),$(PRODUCT_117_PERIOD))
	$(call handoff_sdc,shift,fast,$(SHIFT_SDC),$(PRODUCT_117_PERIOD))
	$(call handoff_sdc,shift,typ,$(SHIFT_SDC),$(PRODUCT_117_PERIOD))
	python3 flow/views/view_top.py --netlist $(FINAL_RESULTS)/6_final.v --block $(TOP) --top $(VIEW_TOP) \
	    --out $(VIEW_CHECK)/$(VIEW_TOP).v
	$(call check_view,block,slow)
	$(call check_view,block,fast)
	$(call check_view,block,typ)
	$(call check_view,model,slow)
	$(call check_view,model,fast)
	$(call check_view,model,typ)
	python3 flow/views/compare_views.py --check-dir $(VIEW_CHECK) --corner slow --corner fast --corner typ \
	    --bound $(VIEW_SLACK_BOUND) --hold-free resets --latency-free resets \
	    --long-port tile_in --long-port-bound $(VIEW_LONG_PORT_BOUND) \
	    --crpr-free tile_out --crpr-free result_out --crpr-free scan_out --crpr-free ring_out \
	    --handoff-log $(VIEW_WORK)/handoff_func_slow.log --handoff-log $(VIEW_WORK)/handoff_func_fast.log \
	    --handoff-log $(VIEW_WORK)/handoff_func_typ.log \
	    --log $(VIEW_CHECK)/model_slow.log --log $(VIEW_CHECK)/model_fast.log --log $(VIEW_CHECK)/model_typ.log \
	    > $(VIEW_CHECK)/ports.txt \
	    || { cat $(VIEW_CHECK)/ports.txt; exit 1; }
	cat $(VIEW_CHECK)/ports.txt
	python3 flow/views/lef_antenna.py --abstract $(VIEW_WORK)/$(TOP)_abstract.lef --def $(FINAL_DEF) \
	    --cell-lef $(wordlist 2,3,$(PLATFORM_LEFS)) --allow $(VIEW_ALLOW) --out $(VIEW_DIR)/$(TOP).lef
	python3 flow/views/check_netlists.py --def $(FINAL_DEF) $(addprefix --lef ,$(wordlist 2,3,$(PLATFORM_LEFS))) \
	    --netlist $(VIEW_DIR)/$(TOP).v --supply-netlist $(VIEW_DIR)/$(TOP)_pwr.v $(addprefix --fill ,$(FILL_MASTERS))
	cp $(FINAL_GDS) $(FINAL_DEF) $(VIEW_DIR)/
	cp flow/place_slices.tcl $(FLOORPLAN_DIR)/slices.tcl $(VIEW_DIR)/
	cp $(LAYOUT_RESULTS)/spare_cells.csv $(VIEW_DIR)/$(TOP)_spare_cells.csv
	python3 scripts/check_slices.py --def $(FINAL_DEF) --slices $(FLOORPLAN_DIR)/slices.tcl \
	    --floorplan $(FLOORPLAN_DIR)/floorplan.mk --table $(VIEW_DIR)/$(TOP)_slice_sites.csv
	python3 flow/views/wrapper.py --lef $(VIEW_DIR)/$(TOP).lef --block $(TOP) --top $(INTEGRATION_TOP) \
	    --sdc slow=$(VIEW_DIR)/$(TOP)_func_slow.sdc --sdc fast=$(VIEW_DIR)/$(TOP)_func_fast.sdc \
	    --sdc typ=$(VIEW_DIR)/$(TOP)_func_typ.sdc \
	    --wrapper-port clk --wrapper-port ring_clk --wrapper-port test_mode --wrapper-port scan_en \
	    --reset-clock rst_n=clk --reset-clock ring_rst_n=ring_clk --out $(INTEGRATION_DIR)
	$(call integrate,model,slow)
	$(call integrate,model,fast)
	$(call integrate,model,typ)
	$(call integrate,flat,slow)
	$(call integrate,flat,fast)
	$(call integrate,flat,typ)
	cp $(VIEW_CHECK)/model_slow.csv $(VIEW_CHECK)/model_fast.csv $(VIEW_CHECK)/model_typ.csv \
	    $(VIEW_CHECK)/block_slow.csv $(VIEW_CHECK)/block_fast.csv $(VIEW_CHECK)/block_typ.csv $(INTEGRATION_DIR)/
	python3 flow/views/compare_views.py --check-dir $(INTEGRATION_DIR) --corner slow --corner fast --corner typ \
	    --reference model --candidate wrapper_model --bound $(INTEGRATION_BOUND) --hold-free resets \
	    --session-log $(INTEGRATION_DIR)/model_slow.log --session-log $(INTEGRATION_DIR)/model_fast.log \
	    --session-log $(INTEGRATION_DIR)/model_typ.log \
	    > $(INTEGRATION_DIR)/ports_model.txt || { cat $(INTEGRATION_DIR)/ports_model.txt; exit 1; }
	cat $(INTEGRATION_DIR)/ports_model.txt
	python3 flow/views/compare_views.py --check-dir $(INTEGRATION_DIR) --corner slow --corner fast --corner typ \
	    --reference block --candidate wrapper_model --bound $(VIEW_SLACK_BOUND) --hold-free resets \
	    --latency-free resets --long-port tile_in --long-port-bound $(VIEW_LONG_PORT_BOUND) \
	    --crpr-free tile_out --crpr-free result_out --crpr-free scan_out --crpr-free ring_out \
	    --handoff-log $(VIEW_WORK)/handoff_func_slow.log --handoff-log $(VIEW_WORK)/handoff_func_fast.log \
	    --handoff-log $(VIEW_WORK)/handoff_func_typ.log \
	    > $(INTEGRATION_DIR)/ports_model_block.txt || { cat $(INTEGRATION_DIR)/ports_model_block.txt; exit 1; }
	cat $(INTEGRATION_DIR)/ports_model_block.txt
	python3 flow/views/compare_views.py --check-dir $(INTEGRATION_DIR) --corner slow --corner fast --corner typ \
	    --reference block --candidate wrapper_flat --bound $(VIEW_SLACK_BOUND) --hold-free resets \
	    $(foreach group,tile_in tile_out command_in result_out scan_in scan_out ring_in ring_out,--crpr-free $(group)) \
	    --handoff-log $(VIEW_WORK)/handoff_func_slow.log --handoff-log $(VIEW_WORK)/handoff_func_fast.log \
	    --handoff-log $(VIEW_WORK)/handoff_func_typ.log \
	    --session-log $(INTEGRATION_DIR)/flat_slow.log --session-log $(INTEGRATION_DIR)/flat_fast.log \
	    --session-log $(INTEGRATION_DIR)/flat_typ.log \
	    $(addprefix --allow-warning ,$(FLAT_WARNINGS)) \
	    > $(INTEGRATION_DIR)/ports_flat.txt || { cat $(INTEGRATION_DIR)/ports_flat.txt; exit 1; }
	cat $(INTEGRATION_DIR)/ports_flat.txt
	python3 flow/views/contents.py --dir $(VIEW_DIR) --release "$(RELEASE), commit $(RELEASE_COMMIT)"
	touch $@

# integrate STYLE CORNER: the wrapper timed in a session of its own
define integrate
CORNER=$2 STYLE=$1 VIEW_DIR=$(VIEW_DIR) WORK_DIR=$(INTEGRATION_DIR) TOP=$(INTEGRATION_TOP) \
KIT_LEFS="$(KIT_LEFS) $(if $(filter flat,$1),$(KIT_SRAM_LEF))" \
KIT_LIBS="$(KIT_LIBS_$2) $(if $(filter flat,$1),$(lastword $(CORNER_LIBS_$2)))" \
    $(ROUTER_EXE) -exit -threads $(VIEW_THREADS) flow/views/integrate.tcl > $(INTEGRATION_DIR)/$1_$2.log 2>&1 \
    || { tail -n 30 $(INTEGRATION_DIR)/$1_$2.log; exit 1; }
$(call router_errors,$(INTEGRATION_DIR)/$1_$2.log)
mv $(INTEGRATION_DIR)/$1_$2.csv $(INTEGRATION_DIR)/wrapper_$1_$2.csv
endef

# write_view CORNER: timing model of one corner (slow, fast or typ) from its own parasitics; the
# slow session also writes the abstract and the netlists
define write_view
CORNER=$1 LIB_FILES="$(CORNER_LIBS_$1)" LEF_FILES="$(PLATFORM_LEFS)" LAYOUT_FILE=$(FINAL_DEF) \
SDC_FILE=$(VIEW_SDC) SPEF_FILE=$(VIEW_DIR)/$(TOP)_$1.spef VIEW_DIR=$(VIEW_DIR) WORK_DIR=$(VIEW_WORK) \
FILL_MASTERS="$(FILL_MASTERS)" \
    $(ROUTER_EXE) -exit -threads $(VIEW_THREADS) flow/write_views.tcl > $(VIEW_WORK)/views_$1.log 2>&1 \
    || { tail -n 30 $(VIEW_WORK)/views_$1.log; exit 1; }
$(call router_errors,$(VIEW_WORK)/views_$1.log)
endef

# handoff_sdc MODE CORNER SDC [PERIOD]: with a period, the constraints of the product that runs clk
# at it, in a file named after it
define handoff_sdc
CORNER=$2 MODE=$1 LIB_FILES="$(CORNER_LIBS_$2)" LEF_FILES="$(PLATFORM_LEFS)" LAYOUT_FILE=$(FINAL_DEF) \
SDC_FILE=$3 SPEF_FILE=$(VIEW_DIR)/$(TOP)_$2.spef HANDOFF_FILE=$(VIEW_DIR)/$(TOP)_$1_$2$(if $4,_$(subst .,p,$4)).sdc \
$(if $4,CLK_PERIOD=$4) \
    $(ROUTER_EXE) -exit -threads $(VIEW_THREADS) flow/views/handoff_sdc.tcl > $(VIEW_WORK)/handoff_$1_$2$(if $4,_$4).log 2>&1 \
    || { tail -n 30 $(VIEW_WORK)/handoff_$1_$2$(if $4,_$4).log; exit 1; }
$(call router_errors,$(VIEW_WORK)/handoff_$1_$2$(if $4,_$4).log)
grep '^handoff:' $(VIEW_WORK)/handoff_$1_$2$(if $4,_$4).log
endef

# check_view ROLE CORNER: port group slack of the block, or of the corner's model as a cell under
# the hand-off SDCs
define check_view
CORNER=$2 ROLE=$1 CHECK_DIR=$(VIEW_CHECK) LEF_FILES="$(PLATFORM_LEFS)" LAYOUT_FILE=$(FINAL_DEF) \
LIB_FILES="$(CORNER_LIBS_$2)" SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(VIEW_DIR)/$(TOP)_$2.spef \
MODEL_LIB=$(VIEW_DIR)/$(TOP)_$2.lib TOP_NETLIST=$(VIEW_CHECK)/$(VIEW_TOP).v TOP=$(VIEW_TOP) \
HANDOFF_SDC=$(VIEW_DIR)/$(TOP)_@MODE@_$2.sdc \
    $(ROUTER_EXE) -exit -threads $(VIEW_THREADS) flow/views/check_views.tcl > $(VIEW_CHECK)/$1_$2.log 2>&1 \
    || { tail -n 30 $(VIEW_CHECK)/$1_$2.log; exit 1; }
$(call router_errors,$(VIEW_CHECK)/$1_$2.log)
endef

# SRAM CLOCK ON THE FINAL LAYOUT
# The SRAM clock check on the final layout, with the parasitics of each RC corner from the views step
.PHONY: sram-clock-final
sram-clock-final: $(VIEW_WORK)/done
	$(call sram_clock,slow,$(FINAL_DEF),$(SRAM_CLOCK_DIR)/final,$(VIEW_DIR)/$(TOP)_slow.spef)
	$(call sram_clock,fast,$(FINAL_DEF),$(SRAM_CLOCK_DIR)/final,$(VIEW_DIR)/$(TOP)_fast.spef)
	cat $(SRAM_CLOCK_DIR)/final/sram_clock_summary_slow.txt $(SRAM_CLOCK_DIR)/final/sram_clock_summary_fast.txt
