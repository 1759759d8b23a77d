# Equivalence of the placed, scan-stitched netlist with the RTL, by eqcheck. Shift mode is held
# off (scan_en = 0), and the scan outputs, which the RTL ties low, are left out of both sides.
# Where the RTL leaves a value open (an x, a read past an array's end), the netlist may take any.
EQCHECK ?= $(shell command -v eqcheck)
EQUIV_DIR = $(GWE_BUILD)/equiv
EQUIV_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

$(EQUIV_DIR)/ref/gwe.v: $(SYNTH_DIR)/files.f $(shell cat $(SYNTH_DIR)/files.f 2>/dev/null)
	@mkdir -p $(@D)
	$(GATESYN) ref --top gwe $(addprefix --lib ,$(EQUIV_LIBS)) $(if $(ORIENTATIONS),-G ORIENTATIONS=$(ORIENTATIONS)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/ref/findings.txt --threads $(NUM_CORES) \
		-o $@ $$(cat $(SYNTH_DIR)/files.f) > $(EQUIV_DIR)/ref/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref/ref.log; exit 1; }

# The low-power revision's synthesis writes hints for its clock gates, with the stages inside, and
# its job lets a library clock gate stand for the enable of its registers.
EQUIV_HINTS = $(if $(filter gwe_lp,$(REVISION)),hints,stages)

# The placed netlist by default; EQUIV_NETLIST names another, such as a routed one.
EQUIV_NETLIST ?= $(PLACED_NETLIST)

$(EQUIV_DIR)/net/gwe.v: $(EQUIV_NETLIST) FORCE
	@mkdir -p $(@D)
	perl -0pe 's/(module gwe\s*\([^;]*?)\bscan_out,\s*/$$1/s; s/,\s*scan_out\);/);/; s/^\s*output \[7:0\] scan_out;/ wire [7:0] scan_out;/m' $< > $@

$(EQUIV_DIR)/job.yaml: tools/equiv.job $(EQUIV_DIR)/ref/gwe.v $(EQUIV_DIR)/net/gwe.v $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)/stages
	cp -r $(SYNTH_DIR)/$(EQUIV_HINTS) $(EQUIV_DIR)/stages
	if grep -Eq '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/ref/findings.txt; \
		then unknown=dont_care; else unknown=free; fi; \
	sed -e "s|@LIBS@|$(shell echo $(foreach lib,$(EQUIV_LIBS),'$(lib)') | sed 's/ /, /g')|" \
		-e "s|@THREADS@|$(NUM_CORES)|" -e "s|@UNKNOWN@|$$unknown|" tools/equiv.job > $@
	$(if $(filter gwe_lp,$(REVISION)),echo 'clock_gates: as_enables' >> $@)

# eqcheck refuses paths through links, so it runs in the real folder behind build/.
.PHONY: equiv
equiv: $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; \
		if [ $$status -eq 0 ]; then echo "EQUIVALENCE PASS"; else echo "EQUIVALENCE FAIL (exit $$status)"; exit 1; fi
