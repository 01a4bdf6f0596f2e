# RELEASE 1.2 SYNTHESIS
# The patched sources go through the frozen synthesis script unchanged. Their netlist is the
# reference of the spare mapping and of the equivalence proof.
eco2-synth: $(ECO2_SYNTH_NETLIST)

$(ECO2_SYNTH_DIR)/inputs.sha256: $(ECO2_SRC)/rtl.done $(ECO2_SRC)/rtl.sha256 $(FUNC_SDC) tools/synth.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE %.done,$^),CALIPERS=$(CALIPERS) $(shell $(SYNTHESIS) --version))

$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_DIR)/inputs.sha256
	rm -f $@
	$(SYNTHESIS) tools/synth.tcl $(ECO2_SYNTH_DIR) $(CALIPERS) $(THREADS) $(FUNC_SDC) $(ECO2_RTL) \
	    > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ECO2_SYNTH_DIR)/synth.log
	cat $(ECO2_SYNTH_DIR)/units.txt

# THE CHANGE AND ITS MAPPING
# The 1.1 and 1.2 netlists compared register by register: the points that differ are the registers
# whose next state the change alters, and the mapping list must rewire exactly those. Then the 1.1
# layout netlist with the spares connected (the spares left unused taken off) is proved equal to
# the 1.2 netlist, before any wire is laid. Both run as the layout proof does, scan_en held low and
# scan_out taken off; the clock gate copies of release 1.1 are taken to power up alike.
ECO2_CHANGE = $(realpath $(BUILD))/$(patsubst $(BUILD)/%,%,$(ECO2_BUILD))/change
ECO2_MAP_EQ = $(realpath $(BUILD))/$(patsubst $(BUILD)/%,%,$(ECO2_BUILD))/map-eq

.PHONY: eco2-change eco2-map-eq
eco2-change: $(ECO2_BUILD)/change.pass
eco2-map-eq: $(ECO2_BUILD)/map-eq.pass

$(ECO2_BUILD)/change.pass: $(ECO_SYNTH_NETLIST) $(ECO2_SYNTH_NETLIST) $(ECO2_SPARE_MAP) tools/equivalence_eco2.job \
    tools/eco2_changed_points.py
	rm -f $@
	rm -rf $(ECO2_CHANGE)
	mkdir -p $(ECO2_CHANGE)/inputs
	$(DROP_SCAN_OUT) $(ECO_SYNTH_NETLIST) > $(ECO2_CHANGE)/inputs/synthesized.v
	$(DROP_SCAN_OUT) $(ECO2_SYNTH_NETLIST) > $(ECO2_CHANGE)/inputs/netlist.v
	$(FILL_JOB) tools/equivalence_eco2.job > $(ECO2_CHANGE)/job.yaml
	cd $(ECO2_CHANGE) && { $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1; test $$? -eq 1; } \
	    || { tail -n 30 $(ECO2_CHANGE)/equivalence.log; exit 1; }
	python3 tools/eco2_changed_points.py --report $(ECO2_CHANGE)/report.json --map $(ECO2_SPARE_MAP) \
	    --out $(ECO2_CHANGE)/registers.txt
	touch $@

$(ECO2_BUILD)/map-eq.pass: $(ECO2_LAYOUT)/1_connect/$(TOP).def $(ECO2_SYNTH_NETLIST) tools/equivalence_eco2.job \
    flow/eco2/strip_spares.py
	rm -f $@
	rm -rf $(ECO2_MAP_EQ)
	mkdir -p $(ECO2_MAP_EQ)/inputs
	$(DROP_SCAN_OUT) $(ECO2_SYNTH_NETLIST) > $(ECO2_MAP_EQ)/inputs/synthesized.v
	$(DROP_SCAN_OUT) $(ECO2_LAYOUT)/1_connect/$(TOP).v > $(ECO2_MAP_EQ)/connected.v
	python3 flow/eco2/strip_spares.py $(ECO2_MAP_EQ)/connected.v $(ECO2_MAP_EQ)/inputs/netlist.v
	$(FILL_JOB) tools/equivalence_eco2.job > $(ECO2_MAP_EQ)/job.yaml
	cd $(ECO2_MAP_EQ) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 || { tail -n 30 equivalence.log; exit 1; }
	grep Verdict $(ECO2_MAP_EQ)/equivalence.log
	touch $@
