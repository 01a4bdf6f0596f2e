# PHYSICAL ECO OF RELEASE 1.1
ECO_BUILD ?= $(BUILD)/eco1
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_PATCH ?= $(ECO_BUILD)/patch/patch.json
ECO_PATCH_JSON ?= $(ECO_PATCH)
ECO_TOY_PATCH = $(ECO_BUILD)/patch/toy.json
ECO_PATCH_TCL = $(ECO_LAYOUT)/patch.tcl
ECO_START_DB = $(FINAL_RESULTS)/6_final.odb
ECO_VARIANT := eco1
ECO_THREADS := 4
ECO_ROUTE_THREADS := 8

# SETTINGS
# Scan twins, chain count and fill come from the layout flow's own settings
ECO_SCAN_MAP := $(shell sed -n '/^export SCAN_FLOP_MAP/,/[^\\]$$/p' flow/config.mk | sed 's/.*= //; s/\\//' | tr -d '\n')
ECO_SCAN_CHAINS := $(shell sed -n 's/^export SCAN_CHAINS_CLK = //p' flow/config.mk)
ECO_FILL := $(shell sed -n 's/^export FILL_CELLS = //p' flow/route.mk)
# A class pin takes a tree net whose driver is this near (um), or a buffer of its own
ECO_CLASS_REACH := 100
# A clk chain takes a new flop while it is fewer than this many flops over the shortest one
ECO_CHAIN_SPREAD := 4
# Registers and clock gates that belong in the logic band, however their neighbours lie (the BIST
# controller), and those of the channels among them
ECO_BAND_CELLS := u_tiles.u_mbist.*
ECO_CHANNEL_CELLS := u_tiles.u_mbist.g_pair*
ECO_CLOCK_MASTERS := sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
ECO_GATE_BUFFER := sg13g2_buf_8
# New clock sinks go in groups of at most 8 within this span (um), and their leaf buffers keep
# the sinks' slew under the 99th percentile of release 1.0 (ns, slow corner, placement estimate)
ECO_CLOCK_SPAN := 160
ECO_CLOCK_SLEW := 0.11
# The new sinks' subtree hangs on at most this many 1.0 nets, each of which may make the sinks
# of the 1.0 leaves beside it this much later (ns)
ECO_CLOCK_HOOKS := 12
ECO_CLOCK_HOOK_FLOPS := 1500
ECO_CLOCK_DISTURB := 0.01
ECO_CLOCK_LEAF_MASTER := sg13g2_buf_8
ECO_SRAM_ADVANCE_SLACK := 0.01
# After routing, an SRAM clock net further ahead than this (ns, extracted slow corner) is slowed
ECO_SRAM_ADVANCE_MAX := 0.99
# 40 islands of 13 cells: 520 spares, 1.5% of the 35,056 logic cells
ECO_SPARE_COLUMNS := 8
ECO_SPARE_ROWS := 5
ECO_SPARE_SHIFT := 60
ECO_SPARE_CELLS := sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 \
    sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_2 1 sg13g2_sdfrbpq_1 2
# Repair before routing aims this far past the period and hold (ns): the routed repair reached
# only 0.28 ns of its 0.4 ns, from 0.16 ns at global route
ECO_SETUP_MARGIN := 0.3
ECO_HOLD_MARGIN := 0.1
# Slew and capacitance kept this many percent under their limits, for sign-off's slow corner
# takes 12% more capacitance than the extraction
ECO_LIMIT_MARGIN := 15
ECO_LIMIT_BUFFER := sg13g2_buf_4
# Routed repair, where the tool settings have one, with its own margins (ns). It extracts at
# nominal capacitance: with 0.05 ns the BIST patch missed setup by 0.3 ns at the slow corner, and
# sign-off found hold misses of up to 0.09 ns at fast between BIST subtrees that it had passed.
ECO_ROUTED_REPAIR_TCL := $(wildcard tools/eco_routed_repair.tcl)
ECO_ROUTED_SETUP_MARGIN := 0.6
ECO_ROUTED_HOLD_MARGIN := 0.2
ECO_ANTENNA_ROUNDS := 3
ECO_DIODE := sg13g2_antennanp

ECO_ENV = ECO_START_INSTS=$(ECO_LAYOUT)/1_unfill/start_insts.txt ECO_START_NETS=$(ECO_LAYOUT)/1_unfill/start_nets.txt \
    ECO_START_FILL=$(ECO_LAYOUT)/1_unfill/start_fill.txt ECO_START_WIRES=$(ECO_LAYOUT)/1_unfill/start_wires.txt \
    ECO_PATCH_TCL=$(ECO_PATCH_TCL) SCAN_FLOP_MAP="$(ECO_SCAN_MAP)" SCAN_CHAINS_CLK=$(ECO_SCAN_CHAINS) \
    FILL_CELLS="$(ECO_FILL)" ECO_CLASS_REACH=$(ECO_CLASS_REACH) ECO_CHAIN_SPREAD=$(ECO_CHAIN_SPREAD) \
    ECO_BAND_CELLS="$(ECO_BAND_CELLS)" ECO_CHANNEL_CELLS="$(ECO_CHANNEL_CELLS)" ECO_CLOCK_MASTERS="$(ECO_CLOCK_MASTERS)" ECO_GATE_BUFFER=$(ECO_GATE_BUFFER) \
    ECO_CLOCK_SPAN=$(ECO_CLOCK_SPAN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_DISTURB=$(ECO_CLOCK_DISTURB) \
    ECO_CLOCK_HOOKS=$(ECO_CLOCK_HOOKS) ECO_CLOCK_HOOK_FLOPS=$(ECO_CLOCK_HOOK_FLOPS) ECO_CLOCK_LEAF_MASTER=$(ECO_CLOCK_LEAF_MASTER) \
    ECO_SRAM_ADVANCE_SLACK=$(ECO_SRAM_ADVANCE_SLACK) ECO_SRAM_ADVANCE_MAX=$(ECO_SRAM_ADVANCE_MAX) \
    ECO_SCALE_SPEF=flow/views/scale_spef.py ECO_RC_SCALE_SLOW=$(RC_SCALE_slow) \
    ECO_SPARE_COLUMNS=$(ECO_SPARE_COLUMNS) ECO_SPARE_ROWS=$(ECO_SPARE_ROWS) ECO_SPARE_SHIFT=$(ECO_SPARE_SHIFT) ECO_SPARE_CELLS="$(ECO_SPARE_CELLS)" \
    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_LIMIT_MARGIN=$(ECO_LIMIT_MARGIN) ECO_LIMIT_BUFFER=$(ECO_LIMIT_BUFFER) ECO_ROUTED_REPAIR_TCL="$(ECO_ROUTED_REPAIR_TCL)" \
    ECO_ROUTED_SETUP_MARGIN=$(ECO_ROUTED_SETUP_MARGIN) ECO_ROUTED_HOLD_MARGIN=$(ECO_ROUTED_HOLD_MARGIN) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_DIODE=$(ECO_DIODE) \
    ECO_FASTROUTE_TCL=flow/fastroute.tcl TECH_LEF=$(firstword $(PLATFORM_LEFS)) SDC_FILE=$(FUNC_SDC) \
    LIB_FILES_SLOW="$(CORNER_LIBS_slow)" LIB_FILES_FAST="$(CORNER_LIBS_fast)" $(REPORT_RC)

.PHONY: eco eco-toy-patch eco-scan-sim

eco: $(ECO_LAYOUT)/eco.pass

eco-toy-patch: $(ECO_TOY_PATCH)

# A stand-in patch on the 1.0 netlist, in place of the generator's:
# make eco ECO_PATCH_JSON=build/eco1/patch/toy.json
$(ECO_TOY_PATCH): flow/eco/toy_patch.py | $(LAYOUT_BUILD)/final.pass
	python3 flow/eco/toy_patch.py --netlist $(FINAL_RESULTS)/6_final.v --out $@

# The stamp names the patch file too, so that a change to another patch reruns the stages
$(ECO_LAYOUT)/patch.sha256: $(ECO_PATCH_JSON) flow/eco/patch_tcl.py FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))

$(ECO_PATCH_TCL): $(ECO_LAYOUT)/patch.sha256
	python3 flow/eco/patch_tcl.py $(ECO_PATCH_JSON) $@

# STAGES
# eco_stage NAME SCRIPT INPUT THREADS OTHER_INPUTS
define eco_stage
$(ECO_LAYOUT)/$1.sha256: $3 flow/eco/$2 flow/eco/common.tcl $5 FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^),$$(shell $$(ROUTER) -version) $$(ECO_ENV))

$(ECO_LAYOUT)/$1/$(TOP).odb: $(ECO_LAYOUT)/$1.sha256
	rm -rf $(ECO_LAYOUT)/$1
	mkdir -p $(ECO_LAYOUT)/$1
	ECO_INPUT=$3 ECO_OUTPUT=$$@ $$(ECO_ENV) $$(ROUTER_EXE) -exit -threads $4 flow/eco/$2 \
	    > $(ECO_LAYOUT)/$1/stage.log 2>&1 || { tail -n 30 $(ECO_LAYOUT)/$1/stage.log; exit 1; }
	@grep -E '^(eco|scan|clock):' $(ECO_LAYOUT)/$1/stage.log
endef

$(ECO_LAYOUT)/1_unfill.sha256: | $(LAYOUT_BUILD)/final.pass

$(eval $(call eco_stage,1_unfill,unfill.tcl,$(ECO_START_DB),$(ECO_THREADS)))
$(eval $(call eco_stage,2_patch,apply_patch.tcl,$(ECO_LAYOUT)/1_unfill/$(TOP).odb,$(ECO_THREADS),$(ECO_PATCH_TCL)))
$(eval $(call eco_stage,3_scan,scan.tcl,$(ECO_LAYOUT)/2_patch/$(TOP).odb,$(ECO_THREADS),$(ECO_PATCH_TCL) flow/config.mk))
$(eval $(call eco_stage,4_place,place.tcl,$(ECO_LAYOUT)/3_scan/$(TOP).odb,$(ECO_THREADS),$(ECO_PATCH_TCL)))
$(eval $(call eco_stage,5_clock,clock.tcl,$(ECO_LAYOUT)/4_place/$(TOP).odb,$(ECO_THREADS),$(ECO_PATCH_TCL) $(FUNC_SDC) $(ROUTER_PARASITICS_TCL)))
$(eval $(call eco_stage,6_spares,spares.tcl,$(ECO_LAYOUT)/5_clock/$(TOP).odb,$(ECO_THREADS)))
$(eval $(call eco_stage,7_repair,repair.tcl,$(ECO_LAYOUT)/6_spares/$(TOP).odb,$(ECO_THREADS),$(FUNC_SDC) $(ROUTER_PARASITICS_TCL) flow/fastroute.tcl))
$(eval $(call eco_stage,8_route,route.tcl,$(ECO_LAYOUT)/7_repair/$(TOP).odb,$(ECO_ROUTE_THREADS),flow/fastroute.tcl \
    $(FUNC_SDC) $(ROUTER_PARASITICS_TCL) $(ECO_ROUTED_REPAIR_TCL) flow/views/scale_spef.py))
$(eval $(call eco_stage,9_fill,fill.tcl,$(ECO_LAYOUT)/8_route/$(TOP).odb,$(ECO_THREADS),flow/route.mk))

# FINAL DATABASE, DEF AND GDS
# The filled database goes to the flow as its 6_1_fill of a variant of its own, and the flow's
# final report and GDS step write the final files with the SRAM GDS merged.
ECO_FINAL_RUN = $(ECO_LAYOUT)/final
ECO_FINAL_RESULTS = $(ECO_FINAL_RUN)/results/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)
ECO_FINAL_DEF = $(ECO_FINAL_RUN)/$(TOP).def
ECO_FINAL_GDS = $(ECO_FINAL_RUN)/$(TOP).gds
ECO_FINAL_NETLIST = $(ECO_FINAL_RESULTS)/6_final.v

$(ECO_LAYOUT)/final.sha256: $(ECO_LAYOUT)/9_fill/$(TOP).odb FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(shell $(ROUTER) -version))

$(ECO_FINAL_DEF) $(ECO_FINAL_GDS) &: $(ECO_LAYOUT)/final.sha256
	rm -rf $(ECO_FINAL_RUN)
	mkdir -p $(ECO_FINAL_RESULTS)
	cp $(ECO_LAYOUT)/9_fill/$(TOP).odb $(ECO_FINAL_RESULTS)/6_1_fill.odb
	cp $(FINAL_RESULTS)/6_final.sdc $(ECO_FINAL_RESULTS)/6_1_fill.sdc
	cp $(FINAL_RESULTS)/6_final.sdc $(ECO_FINAL_RESULTS)/6_final.sdc
	$(call layout_flow,$(ECO_FINAL_RUN)) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) do-6_report do-gds \
	    > $(ECO_FINAL_RUN)/finish.log 2>&1 || { tail -n 40 $(ECO_FINAL_RUN)/finish.log; exit 1; }
	cp $(ECO_FINAL_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	cp $(ECO_FINAL_RESULTS)/6_final.gds $(ECO_FINAL_GDS)
	cp $(ECO_LAYOUT)/5_clock/clock_cells.csv $(ECO_LAYOUT)/6_spares/spare_cells.csv $(ECO_FINAL_RUN)/

# REPORTS
# Timing at each corner from the final DEF extracted with the technology LEF's resistance and the
# capacitance scaled per corner, as sign-off and the views read it
ECO_REPORTS = $(ECO_FINAL_RUN)/reports
ECO_REPORT_SOURCES := flow/eco/eco.mk flow/eco/report_sram_clock.tcl flow/eco/cell_changes.py flow/eco/picture.py \
    flow/views/extract_corner.tcl flow/views/scale_spef.py flow/report_timing.tcl $(FUNC_SDC) $(SHIFT_SDC)

# eco_sram_clock CORNER: SRAM clock advance at A_CLK and A_BIST_CLK, and SRAM input hold
define eco_sram_clock
CORNER=$1 LIB_FILES="$(CORNER_LIBS_$1)" LEF_FILES="$(PLATFORM_LEFS)" LAYOUT_FILE=$(ECO_FINAL_DEF) SDC_FILE=$(FUNC_SDC) \
PARASITICS=$(ECO_REPORTS)/$(TOP)_$1.spef REPORT_DIR=$(ECO_REPORTS) $(REPORT_RC) \
    $(ROUTER_EXE) -exit -threads $(ECO_THREADS) flow/eco/report_sram_clock.tcl > $(ECO_REPORTS)/sram_clock_$1.log 2>&1 \
    || { tail -n 30 $(ECO_REPORTS)/sram_clock_$1.log; exit 1; }
endef

# eco_shift_timing CORNER: the scan shift mode, which times the new links of the chains
define eco_shift_timing
@mkdir -p $(ECO_REPORTS)/shift
CORNER=$1 LIB_FILES="$(CORNER_LIBS_$1)" LEF_FILES="$(PLATFORM_LEFS)" LAYOUT_FILE=$(ECO_FINAL_DEF) SDC_FILE=$(SHIFT_SDC) \
CLOCK_TREE_BUILT=1 PARASITICS=$(ECO_REPORTS)/$(TOP)_$1.spef REPORT_DIR=$(ECO_REPORTS)/shift $(REPORT_RC) \
    $(ROUTER_EXE) -exit -threads $(ECO_THREADS) flow/report_timing.tcl > $(ECO_REPORTS)/shift/timing_$1.log 2>&1 \
    || { tail -n 30 $(ECO_REPORTS)/shift/timing_$1.log; exit 1; }
endef

$(ECO_LAYOUT)/eco.pass: LAYOUT_THREADS = $(ECO_THREADS)
$(ECO_LAYOUT)/eco.pass: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_PATCH_JSON) $(ECO_REPORT_SOURCES)
	rm -f $@
	rm -rf $(ECO_REPORTS)
	mkdir -p $(ECO_REPORTS)
	LEF_FILES="$(PLATFORM_LEFS)" LAYOUT_FILE=$(ECO_FINAL_DEF) RULES_FILE=$(RC_RULES) SPEF_FILE=$(ECO_REPORTS)/extracted.spef \
	    $(ROUTER_EXE) -exit -threads $(ECO_THREADS) flow/views/extract_corner.tcl > $(ECO_REPORTS)/extract.log 2>&1 \
	    || { tail -n 30 $(ECO_REPORTS)/extract.log; exit 1; }
	python3 flow/views/scale_spef.py --factor $(RC_SCALE_slow) $(ECO_REPORTS)/extracted.spef $(ECO_REPORTS)/$(TOP)_slow.spef
	python3 flow/views/scale_spef.py --factor $(RC_SCALE_fast) $(ECO_REPORTS)/extracted.spef $(ECO_REPORTS)/$(TOP)_fast.spef
	rm $(ECO_REPORTS)/extracted.spef
	$(call time_corner,slow,$(ECO_FINAL_DEF),$(ECO_REPORTS),$(ECO_REPORTS)/$(TOP)_slow.spef)
	$(call time_corner,fast,$(ECO_FINAL_DEF),$(ECO_REPORTS),$(ECO_REPORTS)/$(TOP)_fast.spef)
	cat $(ECO_REPORTS)/summary_slow.txt $(ECO_REPORTS)/summary_fast.txt
	$(call eco_shift_timing,slow)
	$(call eco_shift_timing,fast)
	cat $(ECO_REPORTS)/shift/summary_slow.txt $(ECO_REPORTS)/shift/summary_fast.txt
	$(call eco_sram_clock,slow)
	$(call eco_sram_clock,fast)
	cat $(ECO_REPORTS)/sram_clock_summary_slow.txt $(ECO_REPORTS)/sram_clock_summary_fast.txt
	python3 flow/eco/cell_changes.py --before $(FINAL_DEF) --after $(ECO_FINAL_DEF) --patch $(ECO_PATCH_JSON) \
	    $(addprefix --fill ,$(ECO_FILL)) --added $(ECO_REPORTS)/added_cells.csv > $(ECO_REPORTS)/cells.txt \
	    || { cat $(ECO_REPORTS)/cells.txt; exit 1; }
	cat $(ECO_REPORTS)/cells.txt
	python3 flow/eco/picture.py --def $(ECO_FINAL_DEF) $(addprefix --lef ,$(wordlist 2,3,$(PLATFORM_LEFS))) \
	    --added $(ECO_REPORTS)/added_cells.csv $(addprefix --fill ,$(ECO_FILL)) --width $(PICTURE_WIDTH) \
	    --out $(ECO_FINAL_RUN)/$(TOP).png
	touch $@

# SCAN SHIFT ON THE ECO NETLIST
# The shift simulation reads the chains from the scan stage's log. The spare flops are on no
# chain and are left out of the netlist it reads.
eco-scan-sim: $(ECO_FINAL_DEF)
	@mkdir -p $(ECO_BUILD)/scripts
	python3 flow/eco/strip_spares.py $(ECO_FINAL_NETLIST) $(ECO_BUILD)/scripts/netlist.v
	$(MAKE) --no-print-directory scan-sim FINAL_NETLIST=$(ECO_BUILD)/scripts/netlist.v \
	    STITCH_LOG=$(ECO_LAYOUT)/3_scan/stage.log SCRIPTS_DIR=$(ECO_BUILD)/scripts
