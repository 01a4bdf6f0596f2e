# RELEASE 1.1 SYNTHESIS
# The patched sources go through the frozen synthesis script unchanged.
ECO_SYNTH_DIR ?= $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/rtl.done $(ECO_SRC)/rtl.sha256 $(FUNC_SDC) tools/synth.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE %.done,$^),CALIPERS=$(CALIPERS) $(shell $(SYNTHESIS) --version))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	rm -f $@
	$(SYNTHESIS) tools/synth.tcl $(ECO_SYNTH_DIR) $(CALIPERS) $(THREADS) $(FUNC_SDC) $(ECO_RTL) \
	    > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/units.txt

# PATCH PROOF
# The 1.0 routed netlist with the patch applied, proved equal to the resynthesized 1.1 netlist
# register by register, scan_en held low and scan_out taken off, as the layout proof of 1.0 does.
ECO_PATCH_EQ = $(realpath $(BUILD))/$(patsubst $(BUILD)/%,%,$(ECO_BUILD))/patch/eq

.PHONY: eco-patch-eq
eco-patch-eq: $(ECO_BUILD)/patch/eq.pass

$(ECO_BUILD)/patch/eq.pass: $(ECO_PATCH) tools/equivalence_layout.job
	rm -f $@
	rm -rf $(ECO_PATCH_EQ)
	mkdir -p $(ECO_PATCH_EQ)/inputs
	$(DROP_SCAN_OUT) $(ECO_SYNTH_NETLIST) > $(ECO_PATCH_EQ)/inputs/synthesized.v
	$(DROP_SCAN_OUT) $(ECO_BUILD)/patch/patched.v > $(ECO_PATCH_EQ)/inputs/netlist.v
	$(FILL_JOB) tools/equivalence_layout.job > $(ECO_PATCH_EQ)/job.yaml
	cd $(ECO_PATCH_EQ) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 || { tail -n 30 equivalence.log; exit 1; }
	grep Verdict $(ECO_PATCH_EQ)/equivalence.log
	touch $@
