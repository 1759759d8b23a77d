# Placement with laypnr, which runs the stock flow's stage scripts and the hooks in flow/.
LAYPNR ?= $(shell command -v laypnr)
PNR_DIR = $(GWE_BUILD)/flow
PNR_RESULTS = $(PNR_DIR)/results/ihp-sg13g2/gwe/base
PNR_KEYS = $(PNR_DIR)/keys
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(PNR_DIR)) \
	OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	NUM_CORES=$(NUM_CORES) SKIP_REPORT_METRICS=1

# Each stage keeps its database. A stage runs again only when the content of its inputs, or the
# key of the stage before it, changes; the key is a hash of both.
PNR_INPUTS_1_synth = $(SYNTH_NETLIST) $(FUNC_SDC) flow/config.mk
PNR_INPUTS_2_1_floorplan = flow/floorplan.tcl flow/tracks.tcl flow/scan.tcl flow/io.tcl
PNR_INPUTS_2_2_floorplan_macro =
PNR_INPUTS_2_3_floorplan_tapcell =
PNR_INPUTS_2_4_floorplan_pdn = flow/pdn.tcl
PNR_INPUTS_3_1_place_gp_skip_io = flow/scan_stitch.tcl
PNR_INPUTS_3_2_place_iop =
PNR_INPUTS_3_3_place_gp =
PNR_INPUTS_3_4_place_resized = flow/place_repair.tcl
PNR_INPUTS_3_5_place_dp =

$(PNR_KEYS)/tools.txt: FORCE
	@mkdir -p $(@D)
	@$(LAYPNR) -version > $@.new 2>&1
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

define pnr_stage
$(PNR_KEYS)/$(1).key: $(2) $(PNR_INPUTS_$(1)) FORCE
	@mkdir -p $$(@D)
	@cat $(2) $(PNR_INPUTS_$(1)) | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(PNR_RESULTS)/$(1).odb: $(PNR_KEYS)/$(1).key $(3)
	$(PNR_MAKE) do-$(1)$(4)
endef

$(eval $(call pnr_stage,1_synth,$(PNR_KEYS)/tools.txt,,))
$(PNR_RESULTS)/1_synth.odb: | $(PNR_RESULTS)/1_2_yosys.v
$(eval $(call pnr_stage,2_1_floorplan,$(PNR_KEYS)/1_synth.key,$(PNR_RESULTS)/1_synth.odb,))
$(eval $(call pnr_stage,2_2_floorplan_macro,$(PNR_KEYS)/2_1_floorplan.key,$(PNR_RESULTS)/2_1_floorplan.odb,))
$(eval $(call pnr_stage,2_3_floorplan_tapcell,$(PNR_KEYS)/2_2_floorplan_macro.key,$(PNR_RESULTS)/2_2_floorplan_macro.odb,))
$(eval $(call pnr_stage,2_4_floorplan_pdn,$(PNR_KEYS)/2_3_floorplan_tapcell.key,$(PNR_RESULTS)/2_3_floorplan_tapcell.odb, do-2_floorplan do-2_floorplan.sdc))
$(eval $(call pnr_stage,3_1_place_gp_skip_io,$(PNR_KEYS)/2_4_floorplan_pdn.key,$(PNR_RESULTS)/2_4_floorplan_pdn.odb,))
$(eval $(call pnr_stage,3_2_place_iop,$(PNR_KEYS)/3_1_place_gp_skip_io.key,$(PNR_RESULTS)/3_1_place_gp_skip_io.odb,))
$(eval $(call pnr_stage,3_3_place_gp,$(PNR_KEYS)/3_2_place_iop.key,$(PNR_RESULTS)/3_2_place_iop.odb,))
$(eval $(call pnr_stage,3_4_place_resized,$(PNR_KEYS)/3_3_place_gp.key,$(PNR_RESULTS)/3_3_place_gp.odb,))
$(eval $(call pnr_stage,3_5_place_dp,$(PNR_KEYS)/3_4_place_resized.key,$(PNR_RESULTS)/3_4_place_resized.odb, do-3_place do-3_place.sdc))

# The stage that reads the netlist takes it under the name that the flow expects.
$(PNR_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(FUNC_SDC)
	@mkdir -p $(@D)
	cp $(SYNTH_NETLIST) $@
	cp $(FUNC_SDC) $(PNR_RESULTS)/1_2_yosys.sdc

# Views of the placed design (DEF for the checks and sign-off, Verilog for equivalence) and its
# timing at the slow corner, with ideal clocks and wires estimated from the placement.
PNR_LIBS_SLOW = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

$(PLACED_DEF): $(PNR_RESULTS)/3_5_place_dp.odb
	{ echo 'read_db $(PNR_RESULTS)/3_place.odb'; \
	  echo 'write_def $@'; \
	  echo 'write_verilog $(PLACED_NETLIST)'; \
	  for lib in $(PNR_LIBS_SLOW); do echo "read_liberty $$lib"; done; \
	  echo 'read_sdc $(PNR_RESULTS)/3_place.sdc'; \
	  echo 'source $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl'; \
	  echo 'estimate_parasitics -placement'; \
	  echo 'report_design_area'; \
	  echo 'report_worst_slack -max'; \
	  echo 'report_tns -max'; \
	  echo 'report_worst_slack -min'; \
	  echo 'report_checks -path_delay max -group_path_count 10 -format end'; \
	  echo 'report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}'; \
	} > $(GWE_BUILD)/placed_views.tcl
	$(LAYPNR) -exit -no_splash -threads $(NUM_CORES) $(GWE_BUILD)/placed_views.tcl > $(GWE_BUILD)/placed_timing.txt 2>&1 \
		|| { tail -20 $(GWE_BUILD)/placed_timing.txt; exit 1; }
	@grep -E '^(worst slack|tns|Design area)' $(GWE_BUILD)/placed_timing.txt

$(PLACED_NETLIST): $(PLACED_DEF)

.PHONY: floorplan place
floorplan: $(PNR_RESULTS)/2_4_floorplan_pdn.odb
place: $(PLACED_DEF)
