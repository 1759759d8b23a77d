# I/O ECO with laypnr. eco/eco.tcl runs on the base's routed database as the stock flow's variant
# eco, and writes its fill stage; the flow's final report and GDS merge then take it up.
ECO_RESULTS = $(PNR_DIR)/results/ihp-sg13g2/gwe/eco
ECO_LOGS = $(PNR_DIR)/logs/ihp-sg13g2/gwe/eco
ECO_MAKE = $(PNR_MAKE) FLOW_VARIANT=eco GWE_REVISION=eco \
	ECO_START_DB=$(abspath $(PNR_RESULTS))/6_final.odb ECO_START_SPEF=$(abspath $(PNR_RESULTS))/6_final.spef

$(ECO_RESULTS)/6_1_fill.odb: $(PNR_RESULTS)/6_final.odb eco/eco.tcl $(FUNC_SDC) flow/config.mk flow/route.mk \
		flow/fastroute.tcl $(PNR_KEYS)/tools.txt
	@mkdir -p $(ECO_LOGS)
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null \
		|| { tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	@grep -E '^(Clock tree held|Port buffers|Open to repair|Changed cells)' $(ECO_LOGS)/6_0_eco.log

$(ECO_RESULTS)/6_1_fill.sdc: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_MAKE) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_MAKE) do-gds

# VIEWS OF THE ECO
# DEF, netlist and SPEF for the checks and sign-off, the pin order for the top, and timing at each
# corner against the ECO budgets.
$(ECO_DEF): $(ECO_RESULTS)/6_final.odb flow/corner_timing.tcl
	@mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.def $@
	cp $(ECO_RESULTS)/6_final.v $(ECO_NETLIST)
	cp $(ECO_RESULTS)/6_final.spef $(ECO_SPEF)
	cp $(ECO_RESULTS)/pin_order.txt $(ECO_BUILD)/pin_order.txt
	$(call pnr_corner_timing,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef,$(ECO_BUILD)/routed_timing,GWE_REVISION=eco)
	@grep 'DRT-0199' $(ECO_LOGS)/6_0_eco.log | tail -1
	@grep -E 'ANT-000[12]' $(ECO_LOGS)/6_0_eco.log | tail -2

$(ECO_NETLIST) $(ECO_SPEF): $(ECO_DEF)

$(ECO_GDS): $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco eco-gds
eco: $(ECO_DEF)
eco-gds: $(ECO_GDS)

# EQUIVALENCE WITH THE BASE
# The ECO's routed netlist against the base's, register by register (eqcheck's strict mode), with
# the scan chains in and scan_en free, since both sides carry the same chains.
ECO_EQUIV_DIR = $(ECO_BUILD)/equiv

# $(1): folder, $(2): ECO netlist
define eco_equiv_job
	@mkdir -p $(1)/base $(1)/eco
	cp $(ROUTED_NETLIST) $(1)/base/gwe.v
	cp $(2) $(1)/eco/gwe.v
	sed -e "s|@LIBS@|$(shell echo $(foreach lib,$(EQUIV_LIBS),'$(lib)') | sed 's/ /, /g')|" \
		-e "s|@THREADS@|$(NUM_CORES)|" tools/eco_equiv.job > $(1)/job.yaml
endef

# eqcheck refuses paths through links, so it runs in the real folder behind build/.
.PHONY: eco-equiv eco-equiv-fails
eco-equiv: $(ECO_NETLIST) $(ROUTED_NETLIST) tools/eco_equiv.job
	$(call eco_equiv_job,$(ECO_EQUIV_DIR),$(ECO_NETLIST))
	cd $$(realpath $(ECO_EQUIV_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; \
		if [ $$status -eq 0 ]; then echo "ECO EQUIVALENCE PASS"; else echo "ECO EQUIVALENCE FAIL (exit $$status)"; exit 1; fi

# The proof must find a difference (exit 1, not 2 for no answer) in a copy of the ECO netlist in
# which the new port buffers of bgi_data[0] and bgi_data[1] take each other's pin, as a reversed bus
# would.
eco-equiv-fails: $(ECO_NETLIST) $(ROUTED_NETLIST) tools/eco_equiv.job
	$(call eco_equiv_job,$(ECO_EQUIV_DIR)/broken,$(ECO_NETLIST))
	sed -i -e 's/(bgi_data\[0\])/(swapped_pin)/' -e 's/(bgi_data\[1\])/(bgi_data[0])/' -e 's/(swapped_pin)/(bgi_data[1])/' \
		$(ECO_EQUIV_DIR)/broken/eco/gwe.v
	@! cmp -s $(ECO_NETLIST) $(ECO_EQUIV_DIR)/broken/eco/gwe.v || { echo "the broken copy is unchanged"; exit 1; }
	cd $$(realpath $(ECO_EQUIV_DIR)/broken) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; \
		if [ $$status -eq 1 ]; then echo "ECO EQUIVALENCE FAILS AS IT MUST"; else echo "exit $$status, not 1"; exit 1; fi
