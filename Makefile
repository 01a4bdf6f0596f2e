TOP := tusker_cge
# The design's own default, so that synthesis, cases and the bench agree.
CALIPERS ?= $(shell sed -n 's/^ *parameter int CALIPERS = \([0-9]*\).*/\1/p' rtl/tusker_cge.sv)
THREADS ?= 4

# FOLDERS
BUILD := build
SYNTH_DIR ?= $(BUILD)/synth
EQ_DIR ?= $(BUILD)/eq
EARLY_DIR ?= $(BUILD)/signoff-early
BENCH_DIR ?= $(BUILD)/bench
CHECK_DIR ?= $(BUILD)/check

# INPUTS
# The 135 MHz grade is the main configuration. The same layout is signed off against the 117.5 MHz
# limits too (SIGNOFF_CONFIG_117). OUTLINE=compact selects the compact outline's layout and its
# own pair of configurations.
OUTLINE ?= full
ifeq ($(OUTLINE),compact)
SIGNOFF_CONFIG := signoff/$(TOP)-c135.toml
SIGNOFF_CONFIG_117 := signoff/$(TOP)-c117.toml
MBIST_CONFIG := signoff/$(TOP)-c135-mbist.toml
FEED_LIST ?= signoff/feed-compact.toml
OUTLINE_BUILD := $(BUILD)/compact-checks
else
SIGNOFF_CONFIG := signoff/$(TOP)-f135.toml
SIGNOFF_CONFIG_117 := signoff/$(TOP).toml
MBIST_CONFIG := signoff/$(TOP)-f135-mbist.toml
FEED_LIST ?= signoff/feed-full.toml
OUTLINE_BUILD := $(BUILD)
endif
SIGNOFF_FILES := $(SIGNOFF_CONFIG) $(SIGNOFF_CONFIG_117) signoff/$(TOP)-f135.limits.toml signoff/$(TOP).limits.toml \
    signoff/common.toml signoff/feed-full.toml signoff/release-1.2-pins.def design.json design-117.json
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
BENCH_SOURCES = $(wildcard tb/*.sv tb/*.svh tests/cases/*.hex)
# The flow reads the functional SDC again after the clock tree, when SDC_FILE is no longer set.
export FUNC_SDC_FILE := $(abspath $(FUNC_SDC))
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STD_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# STAGE RESULTS
# flow/layout.mk points the equivalence check and the early sign-off at its placed design and
# defines the targets place (the flow through global placement) and floorplan-check.
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
EQ_NETLIST = $(SYNTH_NETLIST)
EARLY_INPUT = $(SYNTH_NETLIST)

# CI
CI_SIGNOFF := lock,design,bench,coverage,mutants
CHECK_STEPS := signoff cases fit-cycles power-checks synth place eq early floorplan place-compact \
    floorplan-compact

.PHONY: all cases cases-check bench synth place floorplan-check eq early check FORCE
.PHONY: $(addprefix check-,$(CHECK_STEPS))
all: synth

# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a
# stage reruns on a change of content and never on a touched file.
define stamp
@mkdir -p $(dir $1)
@{ echo '$3'; sha256sum $2; } > $1.new
@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

include tools/tools.mk
-include flow/layout.mk
include tools/stages.mk

ifeq ($(wildcard flow/layout.mk),)
place floorplan-check:
	@echo "flow/layout.mk is missing, so the layout stages can't run"
	@exit 1
endif

# TEST CASES
CASES_DIR ?= $(BUILD)/cases

cases: $(CASES_DIR)/done

$(CASES_DIR)/inputs.sha256: tests/gen_cases.py $(wildcard model/*.py) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),CALIPERS=$(CALIPERS))

$(CASES_DIR)/done: $(CASES_DIR)/inputs.sha256
	rm -f $@
	python3 tests/gen_cases.py --calipers $(CALIPERS)
	touch $@

# The cases are written again into CASES_CHECK_DIR and compared byte for byte with tests/cases,
# and the model's unit tests run. Every step runs, and each failure prints its reason.
CASES_CHECK_DIR ?= $(BUILD)/cases-check
MODEL_TESTS := $(subst /,.,$(basename $(wildcard model/test_*.py)))

cases-check:
	@rm -rf $(CASES_CHECK_DIR)
	@mkdir -p $(CASES_CHECK_DIR)/cases
	@failed=0; \
	if ! python3 tests/gen_cases.py --calipers $(CALIPERS) --out $(CASES_CHECK_DIR)/cases \
	        --keep-going > $(CASES_CHECK_DIR)/generate.log 2>&1; then \
	    grep '^gen_cases:' $(CASES_CHECK_DIR)/generate.log \
	        || tail -n 20 $(CASES_CHECK_DIR)/generate.log; \
	    echo "cases-check: the case generator failed"; failed=1; \
	fi; \
	if ! diff -r -q tests/cases $(CASES_CHECK_DIR)/cases > $(CASES_CHECK_DIR)/compare.log 2>&1; then \
	    cat $(CASES_CHECK_DIR)/compare.log; \
	    echo "cases-check: the cases written again differ from tests/cases"; failed=1; \
	fi; \
	if ! python3 -m unittest $(MODEL_TESTS) > $(CASES_CHECK_DIR)/unittest.log 2>&1; then \
	    grep -E '^(FAIL|ERROR):|^FAILED|^Ran' $(CASES_CHECK_DIR)/unittest.log; \
	    echo "cases-check: model tests failed, see $(CASES_CHECK_DIR)/unittest.log"; failed=1; \
	fi; \
	test $$failed -eq 0 && echo "cases-check: cases equal to tests/cases, model tests pass"

# SIGN-OFF ON SOURCES
bench: $(BENCH_DIR)/pass

$(BENCH_DIR)/inputs.sha256: $(RTL) $(BENCH_SOURCES) $(SIGNOFF_FILES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(CI_SIGNOFF))

$(BENCH_DIR)/pass: $(BENCH_DIR)/inputs.sha256
	rm -f $@
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF) --out $(BENCH_DIR)/run
	touch $@

# STAGES
synth: $(SYNTH_NETLIST)

eq: $(EQ_DIR)/pass

early: $(EARLY_DIR)/pass

$(EARLY_DIR)/inputs.sha256: $(EARLY_INPUT) $(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_FILES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))

$(EARLY_DIR)/pass: $(EARLY_DIR)/inputs.sha256
	rm -f $@
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(EARLY_DIR)/run
	touch $@

# CI SET
check-signoff: bench
check-cases: cases-check
check-fit-cycles: fit-cycles
check-power-checks: power-checks
check-synth: synth
check-place: place
check-eq: eq
check-early: early
check-floorplan: floorplan-check
check-place-compact:
	$(MAKE) --no-print-directory place OUTLINE=compact
check-floorplan-compact:
	$(MAKE) --no-print-directory floorplan-check OUTLINE=compact

check:
	@mkdir -p $(CHECK_DIR)
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory check-$$step > $(CHECK_DIR)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); verdict=PASS; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; tail -n 20 $(CHECK_DIR)/$$step.log; \
	    fi; \
	    echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:

# PROJECT CHECKS ON THE LAYOUT
# Each fails when an input is missing.
include tools/simulation.mk

SCRIPTS_DIR ?= $(OUTLINE_BUILD)/scripts
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v
STITCH_LOG = $(LAYOUT_RUN)/flow.log
CELL_MODELS := $(addprefix $(KIT)/,sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v)

.PHONY: scan-sim reset-xcheck slices-check feed-points straps-test

# need FILES
need = @for file in $1; do test -f "$$file" || { echo "missing $$file"; exit 1; }; done

# The spare flops, which hold their clock low and are on no chain, are taken off the netlist.
scan-sim:
	$(call need,$(FINAL_NETLIST) $(STITCH_LOG) $(CELL_MODELS))
	@mkdir -p $(SCRIPTS_DIR)/scan
	python3 scripts/strip_spares.py $(FINAL_NETLIST) $(SCRIPTS_DIR)/scan/netlist.v
	python3 scripts/scan_shift.py --netlist $(SCRIPTS_DIR)/scan/netlist.v --report $(STITCH_LOG) \
	    --plusargs $(SCRIPTS_DIR)/scan/chains.f
	@printf '%s\n' $(CELL_MODELS) $(SCRIPTS_DIR)/scan/netlist.v scripts/scan_shift_tb.sv > $(SCRIPTS_DIR)/scan/files.f
	$(call simulate,$(SCRIPTS_DIR)/scan/files.f,scan_shift_tb,$(SCRIPTS_DIR)/scan/shift.log,\
	    $(SIMULATION_NETLIST_OPTIONS) -f $(SCRIPTS_DIR)/scan/chains.f) || { tail -n 20 $(SCRIPTS_DIR)/scan/shift.log; exit 1; }
	@grep '^chain' $(SCRIPTS_DIR)/scan/shift.log
	@grep 'SCAN PASS' $(SCRIPTS_DIR)/scan/shift.log

# reset_xcheck NAME OPTIONS DESIGN_FILES
define reset_xcheck
@printf '%s\n' $3 scripts/reset_xcheck_tb.sv > $(SCRIPTS_DIR)/reset/$1.f
$(call simulate,$(SCRIPTS_DIR)/reset/$1.f,reset_xcheck_tb,$(SCRIPTS_DIR)/reset/$1.log,$2) \
    || { tail -n 20 $(SCRIPTS_DIR)/reset/$1.log; exit 1; }
@grep -H 'XCHECK PASS' $(SCRIPTS_DIR)/reset/$1.log
endef

reset-xcheck:
	$(call need,$(RTL) $(SYNTH_NETLIST) $(FINAL_NETLIST) $(CELL_MODELS))
	@mkdir -p $(SCRIPTS_DIR)/reset
	$(call reset_xcheck,rtl,$(SIMULATION_RTL_OPTIONS),$(CELL_MODELS) $(RTL))
	$(call reset_xcheck,synthesis,$(SIMULATION_NETLIST_OPTIONS),$(CELL_MODELS) $(SYNTH_NETLIST))
	$(call reset_xcheck,final,$(SIMULATION_NETLIST_OPTIONS),$(CELL_MODELS) $(FINAL_NETLIST))

slices-check:
	$(call need,$(FINAL_DEF) $(FLOORPLAN_DIR)/slices.tcl $(FLOORPLAN_DIR)/floorplan.mk)
	python3 scripts/check_slices.py --def $(FINAL_DEF) --slices $(FLOORPLAN_DIR)/slices.tcl \
	    --floorplan $(FLOORPLAN_DIR)/floorplan.mk

# FEED POINTS
# Sign-off's feed points are written again from the final DEF's TopMetal1 straps and must equal the
# committed list of that outline (FEED_LIST). A new outline's first list is the file that this
# target leaves in FEED_DIR.
FEED_DIR ?= $(OUTLINE_BUILD)/feed-points
FEED_OUT = $(FEED_DIR)/$(notdir $(FEED_LIST))

feed-points:
	$(call need,$(FINAL_DEF) $(FEED_LIST))
	@mkdir -p $(FEED_DIR)
	python3 scripts/feed_points.py --def $(FINAL_DEF) --out $(FEED_OUT)
	@cmp -s $(FEED_LIST) $(FEED_OUT) || { \
	    sed 's/], \[/],\n  [/g' $(FEED_LIST) > $(FEED_DIR)/committed.points; \
	    sed 's/], \[/],\n  [/g' $(FEED_OUT) > $(FEED_DIR)/built.points; \
	    diff $(FEED_DIR)/committed.points $(FEED_DIR)/built.points | head -n 20; \
	    echo "$(FEED_LIST) differs from the list that $(FINAL_DEF) gives ($(FEED_OUT))"; exit 1; }
	@echo "$(FEED_LIST) matches $(FINAL_DEF)"

# STRAP CHECK ON A BAD INPUT
# tests/straps/gap_58um.def has a 58 um row segment that only a VDD strap crosses. The strap check of
# floorplan-check must refuse it on that segment (exit 1), not on an unreadable input (exit 2).
straps-test:
	$(call need,tests/straps/gap_58um.def)
	@mkdir -p $(SCRIPTS_DIR)
	@python3 scripts/check_straps.py --def tests/straps/gap_58um.def > $(SCRIPTS_DIR)/straps-test.log; \
	status=$$?; cat $(SCRIPTS_DIR)/straps-test.log; \
	test $$status -eq 1 && grep -q '^FAIL ROW_3_2 .*x 504.96 to 563.04 um.*no VSS strap' $(SCRIPTS_DIR)/straps-test.log \
	    || { echo "the strap check did not refuse the 58 um segment (exit $$status)"; exit 1; }
	@echo "the strap check refused the 58 um segment"

.PHONY: clock-gating
# The spare flops, whose clock pins are tied, are taken off the netlist first. At least 93% of the
# clk flops are gated, and every register on either clock that holds under an enable has a gate or
# stands in the exceptions file with its reason.
CLOCK_GATING_MINIMUM := 93.0
CLOCK_GATING_EXCEPTIONS := scripts/ungated_registers.txt

clock-gating:
	$(call need,$(FINAL_NETLIST) $(STD_LIB) $(SRAM_LIB) $(CLOCK_GATING_EXCEPTIONS))
	@mkdir -p $(OUTLINE_BUILD)/gating
	python3 scripts/strip_spares.py $(FINAL_NETLIST) $(OUTLINE_BUILD)/gating/netlist.v
	python3 scripts/clock_gating.py --netlist $(OUTLINE_BUILD)/gating/netlist.v --liberty $(STD_LIB) $(SRAM_LIB) \
	    --minimum $(CLOCK_GATING_MINIMUM) --exceptions $(CLOCK_GATING_EXCEPTIONS) \
	    --report $(OUTLINE_BUILD)/gating/clock_gating.txt

# TILE PIN LOADS
# The tile pins' capacitance in the slow timing model, which the SoC's DMA drives
PIN_LOAD_MAX_FF := 15

.PHONY: pin-loads
pin-loads: $(VIEW_WORK)/done
	python3 scripts/pin_loads.py --liberty $(VIEW_DIR)/$(TOP)_slow.lib --pins 'tile_*' --max-ff $(PIN_LOAD_MAX_FF)

# LAYOUT TARGETS
# The release plan's layout targets that sign-off does not judge, read from make signoff's reports:
# counted power in the three power runs, sign-off's clock skew on the grade's run, the placement's
# setup on its trial tree after its repair (within 5% of 7.40 ns) and the cells that the setup and
# slew repairs after the clock tree change (few: at most 500 resized or inserted, hold buffers
# apart). Power limits are the budgets, release 3.0's counted power of the same outline plus 1%
# (full 41.951, 37.070 and 55.654 mW; compact 41.498, 36.660 and 55.341 mW), and on the full
# outline no figure above release 4.0's either (42.423, 37.476 and 55.894 mW), which binds in the
# memory test. Skew limits are release 3.0's of the same outline, 0.206 ns full and 0.151 ns
# compact. The layout's power stage trims the skew to them too.
ifeq ($(OUTLINE),compact)
LAYOUT_POWER_LIMITS := 41.913 37.027 55.894
LAYOUT_SKEW_LIMIT := 0.151
else
LAYOUT_POWER_LIMITS := 42.371 37.441 55.894
LAYOUT_SKEW_LIMIT := 0.206
endif
LAYOUT_CHANGED_LIMIT := 500

.PHONY: layout-targets
layout-targets:
	python3 scripts/layout_targets.py --layout $(LAYOUT_BUILD) \
	    --power $(BUILD)/array-power/$(basename $(notdir $(SIGNOFF_CONFIG)))/array_power.txt \
	    $(BUILD)/array-power/$(basename $(notdir $(SIGNOFF_CONFIG_117)))/array_power.txt \
	    $(OUTLINE_BUILD)/array-power/$(basename $(notdir $(MBIST_CONFIG)))/array_power.txt \
	    --power-limits $(LAYOUT_POWER_LIMITS) --signoff $(SIGNOFF_DIR)/$(basename $(notdir $(SIGNOFF_CONFIG)))/report.json \
	    --skew-limit $(LAYOUT_SKEW_LIMIT) --period 7.40 --changed-limit $(LAYOUT_CHANGED_LIMIT)

# FULL SIGN-OFF
# Both outlines, each from the sources to GDS and the hand-off views, then the sign-off command's
# whole run on the grade's configuration and on the 117.5 MHz one, one after the other on the same
# layout, and the project's own checks. Every step runs, and the target fails if any of them failed.
ifeq ($(OUTLINE),compact)
SIGNOFF_DIR ?= $(BUILD)/signoff-compact
else
SIGNOFF_DIR ?= $(BUILD)/signoff-full
endif
SIGNOFF_STEPS := floorplan-check sram-clock-final scan-sim reset-xcheck slices-check feed-points clock-gating \
    pin-loads array-power array-power-117 mbist-power array-power-mbist layout-targets

.PHONY: signoff signoff-outline
signoff:
	@failed=0; \
	for outline in full compact; do \
	    echo "OUTLINE $$outline"; \
	    $(MAKE) --no-print-directory signoff-outline OUTLINE=$$outline || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# SIGNOFF_RUN_OPTIONS=--record writes the runs' figures to runs/signoff.csv after a change moves them.
SIGNOFF_RUN_OPTIONS ?=

signoff-outline: final views
	@mkdir -p $(SIGNOFF_DIR)
	@failed=0; \
	for config in $(SIGNOFF_CONFIG) $(SIGNOFF_CONFIG_117); do \
	    name=$$(basename $$config .toml); \
	    signoff run $$config $(SIGNOFF_RUN_OPTIONS) --out $(SIGNOFF_DIR)/$$name > $(SIGNOFF_DIR)/$$name.log 2>&1; \
	    tail -n 3 $(SIGNOFF_DIR)/$$name.log; \
	    grep -q '^SIGNOFF PASS' $(SIGNOFF_DIR)/$$name.log || failed=$$((failed + 1)); \
	done; \
	for step in $(SIGNOFF_STEPS); do \
	    if $(MAKE) --no-print-directory $$step > $(SIGNOFF_DIR)/$$step.log 2>&1; then \
	        echo "PASS $$step"; \
	    else \
	        echo "FAIL $$step"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0

# EXTRA DRC RULES
# The kit's extra DRC rules, which the main configurations leave out as at a release of this size,
# in a drc run of their own on the final layout (about 90 minutes; not part of make signoff). A run
# with --only ends in SIGNOFF PARTIAL by design, so the target asks for drc's own PASS line.
EXTRA_DRC_DIR ?= $(OUTLINE_BUILD)/extra-drc
EXTRA_RULES_CONFIG := $(subst .toml,-extra-rules.toml,$(SIGNOFF_CONFIG))

.PHONY: extra-drc
extra-drc: final
	@mkdir -p $(EXTRA_DRC_DIR)
	signoff run $(EXTRA_RULES_CONFIG) --only drc --out $(EXTRA_DRC_DIR)/run \
	    > $(EXTRA_DRC_DIR)/run.log 2>&1; tail -n 3 $(EXTRA_DRC_DIR)/run.log; \
	grep -q '^PASS  drc ' $(EXTRA_DRC_DIR)/run.log

# MUTANTS IN THE CONTROL UNIT
# The whole draw of a configuration that keeps every other unit as written falls in the control
# unit, at the sign-off command's own seed (not part of make signoff).
CONTROL_MUTANTS_DIR ?= $(BUILD)/mutants-control

.PHONY: control-mutants
control-mutants:
	@mkdir -p $(CONTROL_MUTANTS_DIR)
	signoff run signoff/$(TOP)-f135-control.toml --only mutants --out $(CONTROL_MUTANTS_DIR)/run \
	    > $(CONTROL_MUTANTS_DIR)/run.log 2>&1; tail -n 3 $(CONTROL_MUTANTS_DIR)/run.log; \
	grep -q '^PASS  mutants ' $(CONTROL_MUTANTS_DIR)/run.log

# EXTRA BENCHES ON THE NETLISTS
# Sign-off's gate-level runs take the main bench only. Every run of the memory test and control
# benches runs here on the RTL, the synthesized and the outline's final netlist at both clock
# periods, in the four-state simulator with every register starting at x (not part of make
# signoff). A run passes when the simulator exits without error and the log ends in BENCH PASS.
EXTRA_BENCH_DIR ?= $(OUTLINE_BUILD)/extra-bench
EXTRA_BENCH_PERIODS := 7.40 8.51
STD_CELL_MODELS := $(filter %/sg13g2_udp.v %/sg13g2_stdcell.v,$(CELL_MODELS))

.PHONY: extra-bench-gates extra-bench-rtl
extra-bench-gates:
	$(call need,$(RTL) $(SYNTH_NETLIST) $(FINAL_NETLIST) $(STD_CELL_MODELS))
	@rm -rf $(EXTRA_BENCH_DIR)
	python3 scripts/extra_bench_runs.py --config signoff/common.toml --cells $(STD_CELL_MODELS) \
	    --design rtl $(RTL) --design synthesis $(SYNTH_NETLIST) --design final $(FINAL_NETLIST) \
	    --out $(EXTRA_BENCH_DIR)
	$(extra_bench_runs)

# The same runs on the RTL alone, for a bench change that needs no netlist. EXTRA_BENCH_ONLY keeps
# the runs whose name holds it (for example mbist_tb-status_resets).
EXTRA_BENCH_RTL_DIR ?= $(BUILD)/extra-bench-rtl

extra-bench-rtl:
	$(call need,$(RTL) $(STD_CELL_MODELS))
	@rm -rf $(EXTRA_BENCH_RTL_DIR)
	python3 scripts/extra_bench_runs.py --config signoff/common.toml --cells $(STD_CELL_MODELS) \
	    --design rtl $(RTL) --out $(EXTRA_BENCH_RTL_DIR)
	$(call extra_bench_runs,$(EXTRA_BENCH_RTL_DIR))

# extra_bench_runs [FOLDER]: every run of FOLDER/runs.txt at both periods
define extra_bench_runs
@folder=$(or $1,$(EXTRA_BENCH_DIR)); passed=0; failed=0; \
while read -r design name list top args; do \
    case $$name in *$(EXTRA_BENCH_ONLY)*) ;; *) continue ;; esac; \
    options='$(SIMULATION_NETLIST_OPTIONS)'; \
    test $$design = rtl && options='$(SIMULATION_RTL_OPTIONS)'; \
    for period in $(EXTRA_BENCH_PERIODS); do \
        log=$$folder/$$name-$$period.log; \
        if $(call simulate,$$list,$$top,$$log,$$options $$args +period_ns=$$period) \
            && test "$$(tail -n 1 $$log)" = "BENCH PASS"; then \
            passed=$$((passed + 1)); \
        else \
            echo "FAIL $$name at $$period ns: $$(grep -m 1 -E 'MISMATCH|FAIL|rror' $$log)"; \
            failed=$$((failed + 1)); \
        fi; \
    done; \
done < $$folder/runs.txt; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0 && test $$passed -gt 0
endef

# MEMORY TEST POWER
# Power and static drop while the memory test runs all eight arrays
MBIST_POWER_DIR ?= $(OUTLINE_BUILD)/mbist-power

.PHONY: mbist-power
mbist-power: final
	@mkdir -p $(MBIST_POWER_DIR)
	signoff run $(MBIST_CONFIG) --only power,ir --out $(MBIST_POWER_DIR)/run \
	    > $(MBIST_POWER_DIR)/run.log 2>&1; tail -n 3 $(MBIST_POWER_DIR)/run.log; \
	grep -q '^PASS  ir ' $(MBIST_POWER_DIR)/run.log

# COUNTED ARRAY POWER
# Sign-off prices each SRAM's clock from independent pin duties. This target counts every array's
# writes, reads and idle clocks in the window of a sign-off power run (ARRAY_POWER_RUN, a run's
# folder), from the workload run of that window simulated on the RTL, prices them from the
# array's typical Liberty and gives the block figure with that count in place of sign-off's
# array internal power.
ARRAY_POWER_RUN ?= $(SIGNOFF_DIR)/$(basename $(notdir $(SIGNOFF_CONFIG)))
ARRAY_POWER_RTL ?= $(RTL)
ARRAY_POWER_DIR ?= $(BUILD)/array-power/$(notdir $(ARRAY_POWER_RUN))
SRAM_TYPICAL_LIB := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: array-power array-power-117 array-power-mbist
# The 117.5 MHz configuration's run of make signoff, and the memory test's run of make mbist-power
array-power-117:
	$(MAKE) --no-print-directory array-power ARRAY_POWER_RUN=$(SIGNOFF_DIR)/$(basename $(notdir $(SIGNOFF_CONFIG_117)))

array-power-mbist:
	$(MAKE) --no-print-directory array-power ARRAY_POWER_RUN=$(MBIST_POWER_DIR)/run \
	    ARRAY_POWER_DIR=$(OUTLINE_BUILD)/array-power/$(basename $(notdir $(MBIST_CONFIG)))

array-power:
	$(call need,$(ARRAY_POWER_RTL) $(STD_CELL_MODELS) $(SRAM_TYPICAL_LIB))
	@rm -rf $(ARRAY_POWER_DIR)
	@mkdir -p $(ARRAY_POWER_DIR)
	python3 scripts/array_power.py window --signoff $(ARRAY_POWER_RUN) --out $(ARRAY_POWER_DIR)/plusargs.txt
	@printf '%s\n' tb/sram_model.sv $(STD_CELL_MODELS) $(ARRAY_POWER_RTL) tb/tusker_cge_tb.sv \
	    scripts/array_activity.sv +incdir+tb > $(ARRAY_POWER_DIR)/files.f
	$(call simulate,$(ARRAY_POWER_DIR)/files.f,tusker_cge_tb,$(ARRAY_POWER_DIR)/workload.log,\
	    $(SIMULATION_RTL_OPTIONS) $$(cat $(ARRAY_POWER_DIR)/plusargs.txt)) || { tail -n 20 $(ARRAY_POWER_DIR)/workload.log; exit 1; }
	python3 scripts/array_power.py price --signoff $(ARRAY_POWER_RUN) --log $(ARRAY_POWER_DIR)/workload.log \
	    --liberty $(SRAM_TYPICAL_LIB) --report $(ARRAY_POWER_DIR)/array_power.txt

# POWER LOGIC CHECKS
# Every run of the main bench with the capture word check and the coarse gate checks bound in, and
# the tile buffer's own bench of rewritten words, through the sign-off command's bench check. Each
# part ends in 'N passed, N failed'.
POWER_CHECKS_DIR ?= $(BUILD)/power-checks

.PHONY: power-checks
power-checks:
	python3 tests/bench/run_checks.py --check tests/bench/capture_word_check.sv \
	    --check tests/bench/coarse_enable_check.sv --check tests/bench/array_reuse_check.sv --out $(POWER_CHECKS_DIR)/main
	python3 tests/bench/run_checks.py --check tests/bench/capture_word_check.sv --unit tile_buffer \
	    --bench tests/bench/tile_buffer_reuse_tb.sv --plusargs "+test=reuse +seed=1" \
	    --plusargs "+test=reuse +seed=2" --out $(POWER_CHECKS_DIR)/tile-buffer

# FIT ENGINE CYCLES
# fit-cycles walks every path through the fit engine's routines on the generated program and fails
# when a path class is longer than its limit (FIT_CYCLES_OPTIONS=--limit=KEY=CYCLES changes one).
# fit-cycles-sim runs the case files with circles and lines in the four-state simulator with
# tests/bench/fit_cycles_monitor.sv bound in, and compares every routine run and refit with the walk.
FIT_CYCLES_OPTIONS ?=
FIT_CYCLES_DIR ?= $(BUILD)/fit-cycles
FIT_CYCLES_CASES := workload geometry limits singular

.PHONY: fit-cycles fit-cycles-sim
fit-cycles:
	python3 scripts/fit_cycles.py $(FIT_CYCLES_OPTIONS)

fit-cycles-sim:
	$(call need,$(RTL) $(STD_CELL_MODELS))
	@rm -rf $(FIT_CYCLES_DIR)
	@mkdir -p $(FIT_CYCLES_DIR)
	@printf '%s\n' tb/sram_model.sv $(STD_CELL_MODELS) $(RTL) tb/tusker_cge_tb.sv \
	    tests/bench/fit_cycles_monitor.sv +incdir+tb > $(FIT_CYCLES_DIR)/files.f
	@for name in $(FIT_CYCLES_CASES); do \
	    log=$(FIT_CYCLES_DIR)/$$name.log; \
	    $(call simulate,$(FIT_CYCLES_DIR)/files.f,tusker_cge_tb,$$log,\
	        $(SIMULATION_RTL_OPTIONS) +test=cases +case=tests/cases/$$name.hex) \
	        && test "$$(tail -n 1 $$log)" = "BENCH PASS" || { tail -n 20 $$log; exit 1; }; \
	    echo "$$name: $$(grep -c '^FIT_ROUTINE' $$log) routine runs"; \
	done
	python3 scripts/fit_cycles.py --compare $(foreach name,$(FIT_CYCLES_CASES),$(FIT_CYCLES_DIR)/$(name).log)

# RESET RUNS OVER SEEDS
# The reset runs of the main, memory test and control benches with +seed and a random start from
# seeds 1 to 10, on the RTL through the sign-off command's bench check and on the synthesized and
# the outline's final netlist through its gatesim check, which adds its own random starts (not
# part of make signoff)
RESET_SEEDS_DIR ?= $(OUTLINE_BUILD)/reset-seeds
RESET_RUNS := --plusargs "+test=engine_reset +case=tests/cases/singular.hex +ring_phase_ns=11.9" \
    --plusargs "+test=ring_reset +case=tests/cases/singular.hex +ring_phase_ns=29.3" \
    --plusargs "+test=reset_lengths +case=tests/cases/singular.hex +ring_phase_ns=7.7"
MBIST_RESET_RUNS := --bench tb/tusker_cge_mbist_tb.sv \
    --plusargs "+test=engine_reset +case=tests/cases/memtest.hex +ring_phase_ns=21.1" \
    --plusargs "+test=ring_reset +case=tests/cases/memtest.hex +ring_phase_ns=33.9" \
    --plusargs "+test=status_resets +case=tests/cases/memtest.hex +ring_phase_ns=25.3"
CONTROL_RESET_RUNS := --bench tests/bench/tusker_cge_control_tb.sv \
    --plusargs "+test=reset_release +case=tests/cases/memtest.hex +ring_phase_ns=26.9" \
    --plusargs "+test=held_clock_reset +case=tests/cases/memtest.hex +ring_phase_ns=34.1"

.PHONY: reset-seeds
reset-seeds:
	python3 tests/bench/run_checks.py --seeds 10 --out $(RESET_SEEDS_DIR)/rtl $(RESET_RUNS)
	python3 tests/bench/run_checks.py --seeds 10 --netlists --config $(SIGNOFF_CONFIG) -j 12 --out $(RESET_SEEDS_DIR)/netlists $(RESET_RUNS)
	python3 tests/bench/run_checks.py --seeds 10 --out $(RESET_SEEDS_DIR)/mbist-rtl $(MBIST_RESET_RUNS)
	python3 tests/bench/run_checks.py --seeds 10 --netlists --config $(SIGNOFF_CONFIG) -j 12 --out $(RESET_SEEDS_DIR)/mbist-netlists $(MBIST_RESET_RUNS)
	python3 tests/bench/run_checks.py --seeds 10 --out $(RESET_SEEDS_DIR)/control-rtl $(CONTROL_RESET_RUNS)
	python3 tests/bench/run_checks.py --seeds 10 --netlists --config $(SIGNOFF_CONFIG) -j 12 --out $(RESET_SEEDS_DIR)/control-netlists $(CONTROL_RESET_RUNS)

# RELEASE SIGN-OFF
# The sign-off command's release bars on the layout and views that make signoff built: nothing may
# stand on a pending list.
RELEASE_DIR ?= $(OUTLINE_BUILD)/release

.PHONY: release release-outline
release:
	@failed=0; \
	for outline in full compact; do \
	    echo "OUTLINE $$outline"; \
	    $(MAKE) --no-print-directory release-outline OUTLINE=$$outline || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

release-outline: final views
	@mkdir -p $(RELEASE_DIR)
	signoff run $(SIGNOFF_CONFIG) --release --out $(RELEASE_DIR)/run > $(RELEASE_DIR)/run.log 2>&1; \
	tail -n 3 $(RELEASE_DIR)/run.log; \
	grep -q '^SIGNOFF PASS' $(RELEASE_DIR)/run.log

# LEF AGAINST RELEASE 1.2
# Run by hand with release 1.2's hand-off LEF (make lef-compare LEF_REFERENCE=...): the die and
# every pin's shapes must be equal; antenna figures are only counted.
.PHONY: lef-compare
lef-compare: $(VIEW_WORK)/done
	$(call need,$(LEF_REFERENCE))
	python3 scripts/compare_lef.py --reference $(LEF_REFERENCE) --candidate $(VIEW_DIR)/$(TOP).lef

# FROZEN PINS AND OUTLINE
# Run by hand with the release 1.2 final DEF (make pins-def PINS_SOURCE=...); the output is committed.
.PHONY: pins-def
pins-def:
	$(call need,$(PINS_SOURCE))
	python3 scripts/pin_outline_def.py --def $(PINS_SOURCE) --source-name "the release 1.2 final DEF" \
	    --out signoff/release-1.2-pins.def
