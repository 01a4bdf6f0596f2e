# PHYSICAL ECO OF RELEASE 1.2: METAL ONLY, ON THE SPARES OF RELEASE 1.1
# The stages start from the release 1.1 final database as the frozen files rebuild it. No cell is
# added, removed, resized or moved: spare inputs leave their tie nets for the nets of the mapping
# list, loads move to the spares' outputs, and only the touched nets are routed again.
ECO2_LAYOUT = $(ECO2_BUILD)/layout
ECO2_START_DB = $(ECO_FINAL_RESULTS)/6_final.odb
ECO2_SPARE_MAP := eco/status-spares.csv
ECO2_VARIANT := eco2
ECO2_THREADS := 4
ECO2_ROUTE_THREADS := 8

.PHONY: eco2 eco2-map-eq

eco2: $(ECO2_LAYOUT)/eco.pass

# CONNECT THE SPARES
# The 1.1 final database comes with its final DEF and GDS.
$(ECO2_START_DB): $(ECO_FINAL_DEF) ;

$(ECO2_LAYOUT)/1_connect.sha256: $(ECO2_START_DB) $(ECO2_SPARE_MAP) flow/eco2/connect.tcl flow/eco/common.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(shell $(ROUTER) -version))

$(ECO2_LAYOUT)/1_connect/$(TOP).def: $(ECO2_LAYOUT)/1_connect.sha256
	rm -rf $(ECO2_LAYOUT)/1_connect
	mkdir -p $(ECO2_LAYOUT)/1_connect
	ECO_INPUT=$(ECO2_START_DB) ECO_OUTPUT=$(ECO2_LAYOUT)/1_connect/$(TOP).odb ECO_SPARE_MAP=$(ECO2_SPARE_MAP) \
	    $(ROUTER_EXE) -exit -threads $(ECO2_THREADS) flow/eco2/connect.tcl > $(ECO2_LAYOUT)/1_connect/stage.log 2>&1 \
	    || { tail -n 30 $(ECO2_LAYOUT)/1_connect/stage.log; exit 1; }
	@grep -E '^eco:' $(ECO2_LAYOUT)/1_connect/stage.log

# ROUTE THE TOUCHED NETS
# Every other net is held as special wiring in a scratch design, the touched nets are routed
# there, and their wiring is spliced into the connected DEF.
ECO2_NETS = $(ECO2_LAYOUT)/1_connect/touched_nets.txt $(ECO2_LAYOUT)/2_route/released.txt

$(ECO2_LAYOUT)/2_route.sha256: $(ECO2_LAYOUT)/1_connect/$(TOP).def flow/eco2/hold_wires.py flow/eco2/route.tcl \
    flow/eco/common.tcl flow/fastroute.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(shell $(ROUTER) -version))

$(ECO2_LAYOUT)/2_route/$(TOP).def: $(ECO2_LAYOUT)/2_route.sha256
	rm -rf $(ECO2_LAYOUT)/2_route
	mkdir -p $(ECO2_LAYOUT)/2_route
	python3 flow/eco2/hold_wires.py hold --def $(ECO2_LAYOUT)/1_connect/$(TOP).def \
	    --tech-lef $(word 1,$(PLATFORM_LEFS)) --cell-lef $(word 2,$(PLATFORM_LEFS)) \
	    --touched $(ECO2_LAYOUT)/1_connect/touched_nets.txt --spares $(ECO2_SPARE_MAP) \
	    --out $(ECO2_LAYOUT)/2_route/held.def --released $(ECO2_LAYOUT)/2_route/released.txt
	LEF_FILES="$(PLATFORM_LEFS)" ECO_INPUT=$(ECO2_LAYOUT)/2_route/held.def ECO_OUTPUT=$(ECO2_LAYOUT)/2_route/routed.def \
	    ECO_NETS="$(ECO2_NETS)" ECO_FASTROUTE_TCL=flow/fastroute.tcl \
	    $(ROUTER_EXE) -exit -threads $(ECO2_ROUTE_THREADS) flow/eco2/route.tcl > $(ECO2_LAYOUT)/2_route/stage.log 2>&1 \
	    || { tail -n 30 $(ECO2_LAYOUT)/2_route/stage.log; exit 1; }
	@grep -E '^eco:' $(ECO2_LAYOUT)/2_route/stage.log
	cat $(ECO2_NETS) > $(ECO2_LAYOUT)/2_route/nets.txt
	python3 flow/eco2/hold_wires.py splice --def $(ECO2_LAYOUT)/1_connect/$(TOP).def \
	    --routed $(ECO2_LAYOUT)/2_route/routed.def --touched $(ECO2_LAYOUT)/2_route/nets.txt --out $@
	rm $(ECO2_LAYOUT)/2_route/held.def $(ECO2_LAYOUT)/2_route/routed.def

# FINAL DATABASE, DEF AND GDS
# The spliced DEF is read into a database, which goes to the flow as the 6_1_fill of a variant of
# its own, and the flow's final report and GDS step write the final files with the SRAM GDS merged.
ECO2_FINAL_RUN = $(ECO2_LAYOUT)/final
ECO2_FINAL_RESULTS = $(ECO2_FINAL_RUN)/results/ihp-sg13g2/$(TOP)/$(ECO2_VARIANT)
ECO2_FINAL_DEF = $(ECO2_FINAL_RUN)/$(TOP).def
ECO2_FINAL_GDS = $(ECO2_FINAL_RUN)/$(TOP).gds
ECO2_FINAL_NETLIST = $(ECO2_FINAL_RESULTS)/6_final.v

$(ECO2_LAYOUT)/final.sha256: $(ECO2_LAYOUT)/2_route/$(TOP).def flow/eco2/final.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(shell $(ROUTER) -version))

$(ECO2_FINAL_DEF) $(ECO2_FINAL_GDS) &: $(ECO2_LAYOUT)/final.sha256
	rm -rf $(ECO2_FINAL_RUN)
	mkdir -p $(ECO2_FINAL_RESULTS)
	LEF_FILES="$(PLATFORM_LEFS)" ECO_INPUT=$(ECO2_LAYOUT)/2_route/$(TOP).def ECO_OUTPUT=$(ECO2_FINAL_RESULTS)/6_1_fill.odb \
	    $(ROUTER_EXE) -exit -threads $(ECO2_THREADS) flow/eco2/final.tcl > $(ECO2_FINAL_RUN)/read.log 2>&1 \
	    || { tail -n 30 $(ECO2_FINAL_RUN)/read.log; exit 1; }
	cp $(ECO_FINAL_RESULTS)/6_final.sdc $(ECO2_FINAL_RESULTS)/6_1_fill.sdc
	cp $(ECO_FINAL_RESULTS)/6_final.sdc $(ECO2_FINAL_RESULTS)/6_final.sdc
	$(call layout_flow,$(ECO2_FINAL_RUN)) FLOW_VARIANT=$(ECO2_VARIANT) NUM_CORES=$(ECO2_THREADS) do-6_report do-gds \
	    > $(ECO2_FINAL_RUN)/finish.log 2>&1 || { tail -n 40 $(ECO2_FINAL_RUN)/finish.log; exit 1; }
	cp $(ECO2_FINAL_RESULTS)/6_final.def $(ECO2_FINAL_DEF)
	cp $(ECO2_FINAL_RESULTS)/6_final.gds $(ECO2_FINAL_GDS)
	python3 flow/eco2/spare_table.py --table $(ECO_FINAL_RUN)/spare_cells.csv --map $(ECO2_SPARE_MAP) \
	    --out $(ECO2_FINAL_RUN)/spare_cells.csv

# REPORTS
# Timing at each corner from the final DEF extracted with the technology LEF's resistance and the
# capacitance scaled per corner, as sign-off and the views read it, then the cells, nets and mask
# layers against release 1.1, and the picture
ECO2_REPORTS = $(ECO2_FINAL_RUN)/reports
ECO2_REPORT_SOURCES := flow/eco2/eco2.mk flow/eco/report_sram_clock.tcl flow/eco2/report_changed.tcl flow/eco2/compare_layouts.py \
    flow/eco2/mask_layers.py flow/eco2/picture.py flow/views/extract_corner.tcl flow/views/scale_spef.py \
    flow/report_timing.tcl $(FUNC_SDC) $(SHIFT_SDC) $(ECO2_SPARE_MAP)

# eco2_report CORNER SCRIPT SDC FOLDER: one corner a session on the final DEF and its SPEF
define eco2_report
CORNER=$1 LIB_FILES="$(CORNER_LIBS_$1)" LEF_FILES="$(PLATFORM_LEFS)" LAYOUT_FILE=$(ECO2_FINAL_DEF) SDC_FILE=$3 \
CLOCK_TREE_BUILT=1 PARASITICS=$(ECO2_REPORTS)/$(TOP)_$1.spef REPORT_DIR=$4 ECO_SPARE_MAP=$(ECO2_SPARE_MAP) $(REPORT_RC) \
    $(ROUTER_EXE) -exit -threads $(ECO2_THREADS) $2 > $4/$(basename $(notdir $2))_$1.log 2>&1 \
    || { tail -n 30 $4/$(basename $(notdir $2))_$1.log; exit 1; }
endef

$(ECO2_LAYOUT)/eco.pass: $(ECO2_FINAL_DEF) $(ECO2_FINAL_GDS) $(ECO2_REPORT_SOURCES)
	rm -f $@
	rm -rf $(ECO2_REPORTS)
	mkdir -p $(ECO2_REPORTS)/shift
	LEF_FILES="$(PLATFORM_LEFS)" LAYOUT_FILE=$(ECO2_FINAL_DEF) RULES_FILE=$(RC_RULES) SPEF_FILE=$(ECO2_REPORTS)/extracted.spef \
	    $(ROUTER_EXE) -exit -threads $(ECO2_THREADS) flow/views/extract_corner.tcl > $(ECO2_REPORTS)/extract.log 2>&1 \
	    || { tail -n 30 $(ECO2_REPORTS)/extract.log; exit 1; }
	python3 flow/views/scale_spef.py --factor $(RC_SCALE_slow) $(ECO2_REPORTS)/extracted.spef $(ECO2_REPORTS)/$(TOP)_slow.spef
	python3 flow/views/scale_spef.py --factor $(RC_SCALE_fast) $(ECO2_REPORTS)/extracted.spef $(ECO2_REPORTS)/$(TOP)_fast.spef
	rm $(ECO2_REPORTS)/extracted.spef
	$(call eco2_report,slow,flow/report_timing.tcl,$(FUNC_SDC),$(ECO2_REPORTS))
	$(call eco2_report,fast,flow/report_timing.tcl,$(FUNC_SDC),$(ECO2_REPORTS))
	cat $(ECO2_REPORTS)/summary_slow.txt $(ECO2_REPORTS)/summary_fast.txt
	$(call eco2_report,slow,flow/report_timing.tcl,$(SHIFT_SDC),$(ECO2_REPORTS)/shift)
	$(call eco2_report,fast,flow/report_timing.tcl,$(SHIFT_SDC),$(ECO2_REPORTS)/shift)
	cat $(ECO2_REPORTS)/shift/summary_slow.txt $(ECO2_REPORTS)/shift/summary_fast.txt
	$(call eco2_report,slow,flow/eco/report_sram_clock.tcl,$(FUNC_SDC),$(ECO2_REPORTS))
	$(call eco2_report,fast,flow/eco/report_sram_clock.tcl,$(FUNC_SDC),$(ECO2_REPORTS))
	cat $(ECO2_REPORTS)/sram_clock_summary_slow.txt $(ECO2_REPORTS)/sram_clock_summary_fast.txt
	$(call eco2_report,slow,flow/eco2/report_changed.tcl,$(FUNC_SDC),$(ECO2_REPORTS))
	$(call eco2_report,fast,flow/eco2/report_changed.tcl,$(FUNC_SDC),$(ECO2_REPORTS))
	cat $(ECO2_REPORTS)/changed_slow.txt $(ECO2_REPORTS)/changed_fast.txt
	python3 flow/eco2/compare_layouts.py --before $(ECO_FINAL_DEF) --after $(ECO2_FINAL_DEF) \
	    --nets $(ECO2_REPORTS)/changed_nets.txt --touched $(ECO2_LAYOUT)/1_connect/touched_nets.txt \
	    > $(ECO2_REPORTS)/layouts.txt || { cat $(ECO2_REPORTS)/layouts.txt; exit 1; }
	cat $(ECO2_REPORTS)/layouts.txt
	python3 flow/eco2/mask_layers.py --before $(ECO_FINAL_GDS) --after $(ECO2_FINAL_GDS) \
	    --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --threads $(ECO2_THREADS) \
	    --out $(ECO2_REPORTS)/mask_layers.txt || { cat $(ECO2_REPORTS)/mask_layers.txt; exit 1; }
	cat $(ECO2_REPORTS)/mask_layers.txt
	python3 flow/eco2/picture.py --def $(ECO2_FINAL_DEF) $(addprefix --lef ,$(wordlist 2,3,$(PLATFORM_LEFS))) \
	    --spares $(ECO2_FINAL_RUN)/spare_cells.csv --nets $(ECO2_REPORTS)/changed_nets.txt \
	    $(addprefix --fill ,$(ECO_FILL)) --width $(PICTURE_WIDTH) --out $(ECO2_FINAL_RUN)/$(TOP).png
	touch $@
