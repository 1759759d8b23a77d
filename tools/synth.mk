# Synthesis with gatesyn, from the file list of design.json.
GATESYN ?= $(shell command -v gatesyn)
SYNTH_DIR = $(GWE_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/gwe.v
# Empty takes the RTL's default orientation count.
ORIENTATIONS ?=

$(SYNTH_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"]))' > $@.new 2>/dev/null \
		|| ls rtl/*_pkg.sv rtl/*.sv | awk '!seen[$$0]++' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/files.f $(shell cat $(SYNTH_DIR)/files.f 2>/dev/null) tools/synth.tcl $(FUNC_SDC)
	SYNTH_TOP=gwe SYNTH_DIR=$(SYNTH_DIR) SYNTH_FILES=$(SYNTH_DIR)/files.f SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_CLOCK_GATING=$(if $(filter gwe_lp,$(REVISION)),1,0) \
	SYNTH_PARAMETERS="$(if $(ORIENTATIONS),ORIENTATIONS=$(ORIENTATIONS))" NUM_CORES=$(NUM_CORES) \
		$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)
