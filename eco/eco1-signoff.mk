# HAND-OFF VIEWS OF RELEASE 1.1
# The frozen views step runs on the ECO's final layout, with the 1.0 layout's own stage marked as
# done, and the spare cell table joins the folder's list. The views read the lawful unread inputs
# from the file that holds the configuration's [[allow]] entries.
ECO_VIEW_DIR = $(ECO_LAYOUT)/views
ECO_VIEW_WORK = $(ECO_LAYOUT)/views-work
RELEASE_1_0_VIEWS = $(VIEW_DIR)

.PHONY: eco-views
eco-views: $(ECO_LAYOUT)/views.pass

$(ECO_LAYOUT)/views.pass: $(ECO_LAYOUT)/eco.pass $(VIEW_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) signoff/eco1/common.toml \
    flow/eco/views_contents.py flow/eco/compare_releases.py | $(VIEW_WORK)/done
	rm -f $@ $(ECO_VIEW_WORK)/done
	$(MAKE) --no-print-directory -o $(LAYOUT_BUILD)/final.pass views FINAL_RUN=$(ECO_FINAL_RUN) \
	    FINAL_RESULTS=$(ECO_FINAL_RESULTS) VIEW_DIR=$(ECO_VIEW_DIR) VIEW_WORK=$(ECO_VIEW_WORK) \
	    SIGNOFF_CONFIG=signoff/eco1/common.toml RELEASE="release 1.1"
	cp $(ECO_FINAL_RUN)/spare_cells.csv $(ECO_VIEW_DIR)/$(TOP)_spare_cells.csv
	python3 flow/eco/views_contents.py --dir $(ECO_VIEW_DIR) --release "release 1.1, commit $(RELEASE_COMMIT)"
	python3 flow/eco/compare_releases.py --before $(RELEASE_1_0_VIEWS) --after $(ECO_VIEW_DIR) --top $(TOP) \
	    > $(ECO_LAYOUT)/views-compare.txt || { cat $(ECO_LAYOUT)/views-compare.txt; exit 1; }
	cat $(ECO_LAYOUT)/views-compare.txt
	touch $@

# PROJECT CHECKS ON THE ECO LAYOUT
ECO_SCRIPTS_DIR = $(ECO_BUILD)/scripts

.PHONY: eco-reset-xcheck eco-slices-check eco-clock-gating eco-sram-clock
eco-reset-xcheck: $(ECO_LAYOUT)/eco.pass
	$(MAKE) --no-print-directory reset-xcheck RTL="$(ECO_RTL)" SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) \
	    FINAL_NETLIST=$(ECO_FINAL_NETLIST) SCRIPTS_DIR=$(ECO_SCRIPTS_DIR)

eco-slices-check: $(ECO_LAYOUT)/eco.pass
	$(MAKE) --no-print-directory slices-check FINAL_DEF=$(ECO_FINAL_DEF)

# The spare flops, whose clock pins are tied until a metal change uses them, are left out.
eco-clock-gating: $(ECO_LAYOUT)/eco.pass
	@mkdir -p $(ECO_BUILD)/gating
	python3 flow/eco/strip_spares.py $(ECO_FINAL_NETLIST) $(ECO_BUILD)/gating/netlist.v
	python3 scripts/clock_gating.py --netlist $(ECO_BUILD)/gating/netlist.v --liberty $(STD_LIB) $(SRAM_LIB) \
	    --report $(ECO_BUILD)/gating/clock_gating.txt

# The ECO's report stage measures the SRAM clock at A_CLK and A_BIST_CLK with each corner's SPEF.
eco-sram-clock: $(ECO_LAYOUT)/eco.pass
	cat $(ECO_REPORTS)/sram_clock_summary_slow.txt $(ECO_REPORTS)/sram_clock_summary_fast.txt

# FULL SIGN-OFF OF RELEASE 1.1
ECO_SIGNOFF_DIR ?= $(ECO_BUILD)/signoff-full
ECO_SIGNOFF_STEPS := eco-patch-eq eco-sram-clock eco-scan-sim eco-reset-xcheck eco-slices-check eco-clock-gating

.PHONY: signoff-eco1 release-eco1
signoff-eco1: $(ECO_SRC)/rtl.done $(ECO_SRC)/bench.done $(ECO_LAYOUT)/eco.pass $(ECO_LAYOUT)/views.pass
	@mkdir -p $(ECO_SIGNOFF_DIR)
	@failed=0; \
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_DIR)/run > $(ECO_SIGNOFF_DIR)/run.log 2>&1; \
	tail -n 3 $(ECO_SIGNOFF_DIR)/run.log; \
	grep -q '^SIGNOFF PASS' $(ECO_SIGNOFF_DIR)/run.log || failed=$$((failed + 1)); \
	for step in $(ECO_SIGNOFF_STEPS); do \
	    if $(MAKE) --no-print-directory $$step > $(ECO_SIGNOFF_DIR)/$$step.log 2>&1; then \
	        echo "PASS $$step"; \
	    else \
	        echo "FAIL $$step"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0

ECO_RELEASE_DIR ?= $(ECO_BUILD)/release

release-eco1: $(ECO_SRC)/rtl.done $(ECO_SRC)/bench.done $(ECO_LAYOUT)/eco.pass $(ECO_LAYOUT)/views.pass
	@mkdir -p $(ECO_RELEASE_DIR)
	signoff run $(ECO_CONFIG) --release --out $(ECO_RELEASE_DIR)/run > $(ECO_RELEASE_DIR)/run.log 2>&1; \
	tail -n 3 $(ECO_RELEASE_DIR)/run.log; \
	grep -q '^SIGNOFF PASS' $(ECO_RELEASE_DIR)/run.log

# The kit's extra DRC rules on the ECO layout, in a drc run of their own (not part of make signoff)
ECO_EXTRA_DRC_DIR ?= $(ECO_BUILD)/extra-drc

.PHONY: extra-drc-eco1
extra-drc-eco1: $(ECO_SYNTH_NETLIST) $(ECO_LAYOUT)/eco.pass
	@mkdir -p $(ECO_EXTRA_DRC_DIR)
	signoff run signoff/tusker_cge-eco1-extra-rules.toml --only drc --out $(ECO_EXTRA_DRC_DIR)/run \
	    > $(ECO_EXTRA_DRC_DIR)/run.log 2>&1; tail -n 3 $(ECO_EXTRA_DRC_DIR)/run.log; \
	grep -q '^PASS  drc ' $(ECO_EXTRA_DRC_DIR)/run.log
