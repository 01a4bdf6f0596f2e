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
