# RELEASE 1.1: MEMORY TEST AS AN ECO ON RELEASE 1.0
# The frozen rtl/, tb/ and tests/ stay as they are. Copies of them, patched, hold the 1.1 sources,
# and the layout stages start from the 1.0 final database that the frozen flow rebuilds.
ECO_BUILD ?= $(BUILD)/eco1
ECO_SRC = $(ECO_BUILD)/src
ECO_RTL_PATCH := eco/mbist-rtl.patch
ECO_BENCH_PATCHES := eco/mbist-tb.patch eco/mbist-tests.patch
ECO_DESIGN := eco/design.json
ECO_CONFIG := signoff/$(TOP)-eco1.toml
ECO_SIGNOFF_FILES := $(ECO_CONFIG) signoff/$(TOP).limits.toml $(ECO_DESIGN)
ECO_SYNTH_DIR ?= $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL = $(shell python3 -c 'import json; print(*json.load(open("$(ECO_DESIGN)"))["files"])')

.PHONY: eco-sources eco-bench eco-synth eco-patch

# PATCHED SOURCES
# patch_copy FOLDERS PATCHES: fresh copies of the frozen folders under ECO_SRC, patched
define patch_copy
rm -rf $(addprefix $(ECO_SRC)/,$1)
mkdir -p $(ECO_SRC)
cp -r $1 $(ECO_SRC)/
for patch in $2; do \
    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
done
endef

eco-sources: $(ECO_SRC)/rtl.done $(ECO_SRC)/bench.done

$(ECO_SRC)/rtl.sha256: $(sort $(wildcard rtl/*)) $(ECO_RTL_PATCH) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))

$(ECO_SRC)/rtl.done: $(ECO_SRC)/rtl.sha256
	rm -f $@
	$(call patch_copy,rtl,$(ECO_RTL_PATCH))
	touch $@

$(ECO_SRC)/bench.sha256: $(sort $(wildcard tb/* tests/*.py tests/cases/*)) $(ECO_BENCH_PATCHES) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))

$(ECO_SRC)/bench.done: $(ECO_SRC)/bench.sha256
	rm -f $@
	$(call patch_copy,tb tests,$(ECO_BENCH_PATCHES))
	touch $@

# BENCH, COVERAGE AND MUTANTS ON THE PATCHED SOURCES
ECO_BENCH_DIR ?= $(ECO_BUILD)/bench

eco-bench: $(ECO_BENCH_DIR)/pass

$(ECO_BENCH_DIR)/inputs.sha256: $(ECO_SRC)/rtl.done $(ECO_SRC)/bench.done $(ECO_SRC)/rtl.sha256 \
    $(ECO_SRC)/bench.sha256 $(ECO_SIGNOFF_FILES) $(wildcard signoff/eco1/*) FORCE
	$(call stamp,$@,$(filter-out FORCE %.done,$^),$(CI_SIGNOFF))

$(ECO_BENCH_DIR)/pass: $(ECO_BENCH_DIR)/inputs.sha256
	rm -f $@
	signoff run $(ECO_CONFIG) --only $(CI_SIGNOFF) --out $(ECO_BENCH_DIR)/run
	touch $@

# NETLIST PATCH
# The patch turns the 1.0 routed netlist into one equal to the resynthesized 1.1 RTL.
ECO_PATCH_DIR = $(ECO_BUILD)/patch
ECO_PATCH = $(ECO_PATCH_DIR)/patch.json
RELEASE_NETLIST = $(FINAL_RESULTS)/6_final.v
PATCH_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib

eco-patch: $(ECO_PATCH)

$(ECO_PATCH_DIR)/inputs.sha256: $(ECO_SYNTH_NETLIST) flow/eco/patch_netlist.py FORCE | $(LAYOUT_BUILD)/final.pass
	$(call stamp,$@,$(RELEASE_NETLIST) $(filter-out FORCE,$^))

$(ECO_PATCH): $(ECO_PATCH_DIR)/inputs.sha256
	rm -f $@
	python3 flow/eco/patch_netlist.py --old $(RELEASE_NETLIST) --new $(ECO_SYNTH_NETLIST) \
	    $(addprefix --liberty ,$(PATCH_LIBS)) --out $@ --netlist $(ECO_PATCH_DIR)/patched.v \
	    > $(ECO_PATCH_DIR)/patch.log 2>&1 || { tail -n 30 $(ECO_PATCH_DIR)/patch.log; exit 1; }
	grep -E '^patch:' $(ECO_PATCH_DIR)/patch.log
