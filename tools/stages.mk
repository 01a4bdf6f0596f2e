# SYNTHESIS
$(SYNTH_DIR)/inputs.sha256: $(RTL) $(FUNC_SDC) tools/synth.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),CALIPERS=$(CALIPERS) $(shell $(SYNTHESIS) --version))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -f $@
	$(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) $(CALIPERS) $(THREADS) $(FUNC_SDC) $(RTL) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.txt

# EQUIVALENCE
# Two proofs chain the last netlist to the RTL: the synthesized netlist against the RTL, where the
# synthesis stages guide the search, and the last netlist against the synthesized one, register by
# register. A direct proof of the placed netlist against the RTL found no register relation in
# 30 minutes, while the two steps take about two minutes together.
# The checker refuses paths through links and inputs in its own folder, so each proof runs in the
# real folder with its inputs one level down. scan_out is taken off every design and scan_en is
# held low, which compares the functional mode. An x of the RTL (a read past the end of a vector,
# which the reference findings list) may take any value in the netlist. The spare cells, which
# drive nothing, are taken off the last netlist.
EQ_WORK = $(realpath $(BUILD))/$(patsubst $(BUILD)/%,%,$(EQ_DIR))
DROP_SCAN_OUT = perl -0pe 's/(module\s+$(TOP)\s*\([^;]*?),\s*scan_out\b/$$1/; s/\boutput(\s*\[[^\]]*\])?\s*scan_out\s*;/wire$$1 scan_out;/'
FILL_JOB = sed -e 's|@STD_LIB@|$(STD_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' -e 's|@TOP@|$(TOP)|' -e 's|@THREADS@|$(THREADS)|'

$(EQ_DIR)/inputs.sha256: $(SYNTH_NETLIST) $(EQ_NETLIST) $(RTL) tools/equivalence.job tools/equivalence_layout.job \
    scripts/strip_spares.py FORCE
	$(call stamp,$@,$(sort $(filter-out FORCE,$^)),CALIPERS=$(CALIPERS) $(shell $(EQUIVALENCE) --version))

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha256
	rm -f $@
	rm -rf $(EQ_WORK)/rtl $(EQ_WORK)/layout
	mkdir -p $(EQ_WORK)/rtl/inputs $(EQ_WORK)/layout/inputs
	$(SYNTHESIS) ref --top $(TOP) -G CALIPERS=$(CALIPERS) --lib $(STD_LIB) --lib $(SRAM_LIB) \
	    --remove-port scan_out --findings $(EQ_WORK)/rtl/inputs/findings.txt \
	    -o $(EQ_WORK)/rtl/inputs/reference.v $(RTL) > $(EQ_WORK)/rtl/reference.log 2>&1
	$(DROP_SCAN_OUT) $(SYNTH_NETLIST) > $(EQ_WORK)/rtl/inputs/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_WORK)/rtl/inputs/stages
	$(FILL_JOB) tools/equivalence.job > $(EQ_WORK)/rtl/job.yaml
	cd $(EQ_WORK)/rtl && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 || { tail -n 30 equivalence.log; exit 1; }
	grep Verdict $(EQ_WORK)/rtl/equivalence.log
	$(DROP_SCAN_OUT) $(SYNTH_NETLIST) > $(EQ_WORK)/layout/inputs/synthesized.v
	python3 scripts/strip_spares.py $(EQ_NETLIST) $(EQ_WORK)/layout/spares_out.v
	$(DROP_SCAN_OUT) $(EQ_WORK)/layout/spares_out.v > $(EQ_WORK)/layout/inputs/netlist.v
	$(FILL_JOB) tools/equivalence_layout.job > $(EQ_WORK)/layout/job.yaml
	cd $(EQ_WORK)/layout && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 || { tail -n 30 equivalence.log; exit 1; }
	grep Verdict $(EQ_WORK)/layout/equivalence.log
	touch $@
