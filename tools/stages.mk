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
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with the inputs one level down. The scan outputs are taken off both designs and scan_en
# is held low, which compares the functional mode.
EQ_WORK = $(realpath $(BUILD))/$(patsubst $(BUILD)/%,%,$(EQ_DIR))

$(EQ_DIR)/inputs.sha256: $(EQ_NETLIST) $(RTL) tools/equivalence.job FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),CALIPERS=$(CALIPERS) $(shell $(EQUIVALENCE) --version))

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha256
	rm -f $@
	rm -rf $(EQ_WORK)/inputs
	mkdir -p $(EQ_WORK)/inputs
	$(SYNTHESIS) ref --top $(TOP) -G CALIPERS=$(CALIPERS) --lib $(STD_LIB) --lib $(SRAM_LIB) \
	    --remove-port scan_out --findings $(EQ_WORK)/inputs/findings.txt \
	    -o $(EQ_WORK)/inputs/reference.v $(RTL) > $(EQ_WORK)/reference.log 2>&1
	perl -0pe 's/(module\s+$(TOP)\s*\([^;]*?),\s*scan_out\b/$$1/; s/\boutput(\s*\[[^\]]*\])?\s*scan_out\s*;/wire$$1 scan_out;/' \
	    $(EQ_NETLIST) > $(EQ_WORK)/inputs/netlist.v
	if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQ_WORK)/inputs/stages; else mkdir $(EQ_WORK)/inputs/stages; fi
	sed -e 's|@STD_LIB@|$(STD_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' -e 's|@TOP@|$(TOP)|' \
	    -e 's|@THREADS@|$(THREADS)|' tools/equivalence.job > $(EQ_WORK)/job.yaml
	cd $(EQ_WORK) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 || { tail -n 30 equivalence.log; exit 1; }
	tail -n 5 $(EQ_WORK)/equivalence.log
	touch $@
