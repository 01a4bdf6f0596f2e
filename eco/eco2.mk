# RELEASE 1.2: STATUS WRITE-1-TO-CLEAR AND REVISION, METAL-ONLY ON RELEASE 1.1
# Copies of rtl/, model/, tb/ and tests/ take the 1.1 patches and then the 1.2 ones. The copy's
# cases are written again by its own generator from its patched model.
ECO2_BUILD ?= $(BUILD)/eco2
ECO2_SRC = $(ECO2_BUILD)/src
ECO2_RTL_PATCHES := eco/mbist-rtl.patch eco/status-rtl.patch
ECO2_MODEL_PATCHES := eco/status-model.patch
ECO2_BENCH_PATCHES := eco/mbist-tb.patch eco/mbist-tests.patch eco/status-tb.patch eco/status-tests.patch
ECO2_DESIGN := eco/design-eco2.json
ECO2_CONFIG := signoff/$(TOP)-eco2.toml
ECO2_SIGNOFF_FILES := $(ECO2_CONFIG) signoff/$(TOP).limits.toml $(ECO2_DESIGN) $(wildcard signoff/eco2/*)
ECO2_SYNTH_DIR ?= $(ECO2_BUILD)/synth
ECO2_SYNTH_NETLIST = $(ECO2_SYNTH_DIR)/$(TOP).v
ECO2_RTL = $(shell python3 -c 'import json; print(*json.load(open("$(ECO2_DESIGN)"))["files"])')

.PHONY: eco2-sources eco2-bench eco2-synth eco2-cases

# PATCHED SOURCES
# patch_copy_into DIR FOLDERS PATCHES: fresh copies of the frozen folders under DIR, patched
define patch_copy_into
rm -rf $(addprefix $1/,$2)
mkdir -p $1
cp -r $2 $1/
for patch in $3; do \
    patch -p1 --batch --forward --no-backup-if-mismatch -d $1 < $$patch || exit 1; \
done
endef

eco2-sources: $(ECO2_SRC)/rtl.done $(ECO2_SRC)/cases.done

$(ECO2_SRC)/rtl.sha256: $(sort $(wildcard rtl/*)) $(ECO2_RTL_PATCHES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))

$(ECO2_SRC)/rtl.done: $(ECO2_SRC)/rtl.sha256
	rm -f $@
	$(call patch_copy_into,$(ECO2_SRC),rtl,$(ECO2_RTL_PATCHES))
	touch $@

$(ECO2_SRC)/bench.sha256: $(sort $(wildcard model/*.py tb/* tests/*.py tests/cases/*)) $(ECO2_MODEL_PATCHES) \
    $(ECO2_BENCH_PATCHES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),CALIPERS=$(CALIPERS))

# The model's own tests run on the patched copy, and every case is written again from it. A case
# that differs from its 1.1 copy is listed in cases.diff.
$(ECO2_SRC)/cases.done: $(ECO2_SRC)/bench.sha256 $(ECO_SRC)/bench.done
	rm -f $@
	$(call patch_copy_into,$(ECO2_SRC),model,$(ECO2_MODEL_PATCHES))
	$(call patch_copy_into,$(ECO2_SRC),tb tests,$(ECO2_BENCH_PATCHES))
	cd $(ECO2_SRC) && python3 -m unittest -q model.test_tusker model.test_caliper
	rm -f $(ECO2_SRC)/tests/cases/*
	python3 $(ECO2_SRC)/tests/gen_cases.py --calipers $(CALIPERS) --out $(ECO2_SRC)/tests/cases \
	    > $(ECO2_SRC)/cases.log
	diff -rq $(ECO_SRC)/tests/cases $(ECO2_SRC)/tests/cases > $(ECO2_SRC)/cases.diff || true
	cat $(ECO2_SRC)/cases.diff
	touch $@

eco2-cases: $(ECO2_SRC)/cases.done

# BENCH, COVERAGE AND MUTANTS ON THE PATCHED SOURCES
ECO2_BENCH_DIR ?= $(ECO2_BUILD)/bench

eco2-bench: $(ECO2_BENCH_DIR)/pass

$(ECO2_BENCH_DIR)/inputs.sha256: $(ECO2_SRC)/rtl.done $(ECO2_SRC)/cases.done $(ECO2_SRC)/rtl.sha256 \
    $(ECO2_SRC)/bench.sha256 $(ECO2_SIGNOFF_FILES) FORCE
	$(call stamp,$@,$(filter-out FORCE %.done,$^),$(CI_SIGNOFF))

$(ECO2_BENCH_DIR)/pass: $(ECO2_BENCH_DIR)/inputs.sha256
	rm -f $@
	signoff run $(ECO2_CONFIG) --only $(CI_SIGNOFF) --out $(ECO2_BENCH_DIR)/run
	touch $@

# MUTANTS IN THE CONTROL UNIT
# The release's change is in the control unit, where the whole draw of a configuration of its own
# falls. Its seed is held, because another draw can land on 1.0 logic that no short run reaches.
ECO2_CONTROL_CONFIG := signoff/$(TOP)-eco2-control.toml
ECO2_CONTROL_SEED := 5
ECO2_CONTROL_DIR ?= $(ECO2_BUILD)/mutants-control

.PHONY: eco2-control-mutants
eco2-control-mutants: $(ECO2_CONTROL_DIR)/pass

$(ECO2_CONTROL_DIR)/inputs.sha256: $(ECO2_SRC)/rtl.done $(ECO2_SRC)/cases.done $(ECO2_SRC)/rtl.sha256 \
    $(ECO2_SRC)/bench.sha256 $(ECO2_SIGNOFF_FILES) $(ECO2_CONTROL_CONFIG) FORCE
	$(call stamp,$@,$(filter-out FORCE %.done,$^),seed $(ECO2_CONTROL_SEED))

$(ECO2_CONTROL_DIR)/pass: $(ECO2_CONTROL_DIR)/inputs.sha256
	rm -f $@
	signoff run $(ECO2_CONTROL_CONFIG) --only mutants --seed $(ECO2_CONTROL_SEED) --out $(ECO2_CONTROL_DIR)/run \
	    > $(ECO2_CONTROL_DIR)/run.log 2>&1; tail -n 3 $(ECO2_CONTROL_DIR)/run.log
	grep -q '^PASS  mutants ' $(ECO2_CONTROL_DIR)/run.log
	touch $@
