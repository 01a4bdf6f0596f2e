# HAND-OFF VIEWS OF RELEASE 1.2
# The frozen views step runs on the 1.2 final layout, and the spare cell table, with the spares in
# use marked, joins the folder's list. The LEF pins and the Liberty models are compared with 1.1's.
ECO2_VIEW_DIR = $(ECO2_LAYOUT)/views
ECO2_VIEW_WORK = $(ECO2_LAYOUT)/views-work

.PHONY: eco2-views
eco2-views: $(ECO2_LAYOUT)/views.pass

$(ECO2_LAYOUT)/views.pass: $(ECO2_LAYOUT)/eco.pass $(VIEW_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) signoff/eco2/common.toml \
    flow/eco2/views_contents.py flow/eco/compare_releases.py | $(ECO_LAYOUT)/views.pass
	rm -f $@ $(ECO2_VIEW_WORK)/done
	$(MAKE) --no-print-directory -o $(LAYOUT_BUILD)/final.pass views FINAL_RUN=$(ECO2_FINAL_RUN) \
	    FINAL_RESULTS=$(ECO2_FINAL_RESULTS) VIEW_DIR=$(ECO2_VIEW_DIR) VIEW_WORK=$(ECO2_VIEW_WORK) \
	    SIGNOFF_CONFIG=signoff/eco2/common.toml RELEASE="release 1.2"
	cp $(ECO2_FINAL_RUN)/spare_cells.csv $(ECO2_VIEW_DIR)/$(TOP)_spare_cells.csv
	python3 flow/eco2/views_contents.py --dir $(ECO2_VIEW_DIR) --release "release 1.2, commit $(RELEASE_COMMIT)"
	python3 flow/eco/compare_releases.py --before $(ECO_VIEW_DIR) --after $(ECO2_VIEW_DIR) --top $(TOP) \
	    > $(ECO2_LAYOUT)/views-compare.txt || { cat $(ECO2_LAYOUT)/views-compare.txt; exit 1; }
	cat $(ECO2_LAYOUT)/views-compare.txt
	touch $@

# PROJECT CHECKS ON THE 1.2 LAYOUT
# The chains are those of release 1.1, read from its scan stage. The spares left unused, whose
# flops are on no chain and whose clock pins are tied, are taken off the netlists that the shift
# simulation and the clock gating count read; the spares in use stay.
ECO2_SCRIPTS_DIR = $(ECO2_BUILD)/scripts

.PHONY: eco2-scan-sim eco2-reset-xcheck eco2-slices-check eco2-clock-gating eco2-sram-clock
eco2-scan-sim: $(ECO2_LAYOUT)/eco.pass
	@mkdir -p $(ECO2_SCRIPTS_DIR)
	python3 flow/eco2/strip_spares.py $(ECO2_FINAL_NETLIST) $(ECO2_SCRIPTS_DIR)/netlist.v
	$(MAKE) --no-print-directory scan-sim FINAL_NETLIST=$(ECO2_SCRIPTS_DIR)/netlist.v \
	    STITCH_LOG=$(ECO_LAYOUT)/3_scan/stage.log SCRIPTS_DIR=$(ECO2_SCRIPTS_DIR)

eco2-reset-xcheck: $(ECO2_LAYOUT)/eco.pass
	$(MAKE) --no-print-directory reset-xcheck RTL="$(ECO2_RTL)" SYNTH_NETLIST=$(ECO2_SYNTH_NETLIST) \
	    FINAL_NETLIST=$(ECO2_FINAL_NETLIST) SCRIPTS_DIR=$(ECO2_SCRIPTS_DIR)

eco2-slices-check: $(ECO2_LAYOUT)/eco.pass
	$(MAKE) --no-print-directory slices-check FINAL_DEF=$(ECO2_FINAL_DEF)

eco2-clock-gating: $(ECO2_LAYOUT)/eco.pass
	@mkdir -p $(ECO2_BUILD)/gating
	python3 flow/eco2/strip_spares.py $(ECO2_FINAL_NETLIST) $(ECO2_BUILD)/gating/netlist.v
	python3 scripts/clock_gating.py --netlist $(ECO2_BUILD)/gating/netlist.v --liberty $(STD_LIB) $(SRAM_LIB) \
	    --report $(ECO2_BUILD)/gating/clock_gating.txt

# The report stage measures the SRAM clock at A_CLK and A_BIST_CLK with each corner's SPEF.
eco2-sram-clock: $(ECO2_LAYOUT)/eco.pass
	cat $(ECO2_REPORTS)/sram_clock_summary_slow.txt $(ECO2_REPORTS)/sram_clock_summary_fast.txt

# FULL SIGN-OFF OF RELEASE 1.2
# The layout starts from the 1.1 database and never reads the 1.2 netlist, which sign-off compares
# with the layout's: the targets make it themselves.
ECO2_SIGNOFF_DIR ?= $(ECO2_BUILD)/signoff-full
ECO2_SIGNOFF_STEPS := eco2-change eco2-map-eq eco2-sram-clock eco2-scan-sim eco2-reset-xcheck eco2-slices-check \
    eco2-clock-gating

.PHONY: signoff-eco2 release-eco2
signoff-eco2: $(ECO2_SRC)/rtl.done $(ECO2_SRC)/cases.done $(ECO2_SYNTH_NETLIST) $(ECO2_LAYOUT)/eco.pass \
    $(ECO2_LAYOUT)/views.pass
	@mkdir -p $(ECO2_SIGNOFF_DIR)
	@failed=0; \
	signoff run $(ECO2_CONFIG) --out $(ECO2_SIGNOFF_DIR)/run > $(ECO2_SIGNOFF_DIR)/run.log 2>&1; \
	tail -n 3 $(ECO2_SIGNOFF_DIR)/run.log; \
	grep -q '^SIGNOFF PASS' $(ECO2_SIGNOFF_DIR)/run.log || failed=$$((failed + 1)); \
	for step in $(ECO2_SIGNOFF_STEPS); do \
	    if $(MAKE) --no-print-directory $$step > $(ECO2_SIGNOFF_DIR)/$$step.log 2>&1; then \
	        echo "PASS $$step"; \
	    else \
	        echo "FAIL $$step"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0

ECO2_RELEASE_DIR ?= $(ECO2_BUILD)/release

release-eco2: $(ECO2_SRC)/rtl.done $(ECO2_SRC)/cases.done $(ECO2_SYNTH_NETLIST) $(ECO2_LAYOUT)/eco.pass \
    $(ECO2_LAYOUT)/views.pass
	@mkdir -p $(ECO2_RELEASE_DIR)
	signoff run $(ECO2_CONFIG) --release --out $(ECO2_RELEASE_DIR)/run > $(ECO2_RELEASE_DIR)/run.log 2>&1; \
	tail -n 3 $(ECO2_RELEASE_DIR)/run.log; \
	grep -q '^SIGNOFF PASS' $(ECO2_RELEASE_DIR)/run.log

# The kit's extra DRC rules on the 1.2 layout, in a drc run of their own (not part of make signoff)
ECO2_EXTRA_DRC_DIR ?= $(ECO2_BUILD)/extra-drc

.PHONY: extra-drc-eco2
extra-drc-eco2: $(ECO2_SYNTH_NETLIST) $(ECO2_LAYOUT)/eco.pass
	@mkdir -p $(ECO2_EXTRA_DRC_DIR)
	signoff run signoff/tusker_cge-eco2-extra-rules.toml --only drc --out $(ECO2_EXTRA_DRC_DIR)/run \
	    > $(ECO2_EXTRA_DRC_DIR)/run.log 2>&1; tail -n 3 $(ECO2_EXTRA_DRC_DIR)/run.log; \
	grep -q '^PASS  drc ' $(ECO2_EXTRA_DRC_DIR)/run.log
