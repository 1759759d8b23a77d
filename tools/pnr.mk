# Placement with laypnr, which runs the stock flow's stage scripts and the hooks in flow/.
LAYPNR ?= $(shell command -v laypnr)
# The floorplan check and the feed points read the layout in laypnr too. The clock report and the
# hold check at both clock edges stay in OpenROAD, for the reasons in tools/README.rst.
DEF_CHECKER = $(LAYPNR)
PNR_DIR = $(GWE_BUILD)/flow
PNR_VARIANT = $(REVISION)
PNR_RESULTS = $(PNR_DIR)/results/ihp-sg13g2/gwe/$(PNR_VARIANT)
PNR_KEYS = $(PNR_DIR)/keys
PNR_LOGS = $(PNR_DIR)/logs/ihp-sg13g2/gwe/$(PNR_VARIANT)
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(PNR_DIR)) \
	FLOW_VARIANT=$(PNR_VARIANT) OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	NUM_CORES=$(NUM_CORES) SKIP_REPORT_METRICS=1 CTS_ARGS='$(PNR_CTS_ARGS)'

# The tree builder spends skew on setup paths unless -max_skew bounds it. CTS_ARGS takes the place
# of the flow's CTS settings, so the cluster size is handed on by name, to be read from
# flow/route.mk. laypnr finds its own buffer distance: with CTS_BUF_DISTANCE at 150 um it built
# 36 levels and 3.2 ns of insertion delay, against 9 levels and 2.0 ns without.
PNR_CTS_ARGS = -sink_clustering_size $$(CTS_CLUSTER_SIZE) -repair_clock_nets -max_skew 0.45

# Each stage keeps its database. A stage runs again only when the content of its inputs, or the
# key of the stage before it, changes; the key is a hash of both.
PNR_INPUTS_1_synth = $(SYNTH_NETLIST) $(FUNC_SDC) flow/config.mk
PNR_INPUTS_2_1_floorplan = flow/floorplan.tcl flow/tracks.tcl flow/scan.tcl flow/io.tcl flow/grade_regions.tcl \
	$(if $(filter gwe_130,$(REVISION)),doc/pins_eco.csv)
PNR_INPUTS_2_2_floorplan_macro =
PNR_INPUTS_2_3_floorplan_tapcell =
PNR_INPUTS_2_4_floorplan_pdn = flow/pdn.tcl flow/pdn_trim.tcl
PNR_INPUTS_3_1_place_gp_skip_io = flow/scan_stitch.tcl
PNR_INPUTS_3_2_place_iop =
PNR_INPUTS_3_3_place_gp =
PNR_INPUTS_3_4_place_resized = flow/place_repair.tcl
PNR_INPUTS_3_5_place_dp =
PNR_INPUTS_4_1_cts = flow/route.mk flow/post_cts.tcl flow/sram_clock.tcl flow/hold_pads.tcl $(PNR_KEYS)/cts_args.txt
PNR_INPUTS_5_1_grt = flow/fastroute.tcl
PNR_INPUTS_5_2_route = flow/route.tcl
PNR_INPUTS_5_3_fillcell =
PNR_INPUTS_6_1_fill =
PNR_INPUTS_6_report =

$(PNR_KEYS)/tools.txt: FORCE
	@mkdir -p $(@D)
	@$(LAYPNR) -version > $@.new 2>&1
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(PNR_KEYS)/cts_args.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(PNR_CTS_ARGS)' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

define pnr_stage
$(PNR_KEYS)/$(1).key: $(2) $(PNR_INPUTS_$(1)) FORCE
	@mkdir -p $$(@D)
	@cat $(2) $(PNR_INPUTS_$(1)) | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(PNR_RESULTS)/$(or $(5),$(1)).odb: $(PNR_KEYS)/$(1).key $(3)
	$$(PNR_MAKE) do-$(1)$(4)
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
$(eval $(call pnr_stage,4_1_cts,$(PNR_KEYS)/3_5_place_dp.key,$(PNR_RESULTS)/3_5_place_dp.odb, do-4_cts))
$(eval $(call pnr_stage,5_1_grt,$(PNR_KEYS)/4_1_cts.key,$(PNR_RESULTS)/4_1_cts.odb,))
$(eval $(call pnr_stage,5_2_route,$(PNR_KEYS)/5_1_grt.key,$(PNR_RESULTS)/5_1_grt.odb,))
$(eval $(call pnr_stage,5_3_fillcell,$(PNR_KEYS)/5_2_route.key,$(PNR_RESULTS)/5_2_route.odb, do-5_route do-5_route.sdc))
$(eval $(call pnr_stage,6_1_fill,$(PNR_KEYS)/5_3_fillcell.key,$(PNR_RESULTS)/5_3_fillcell.odb, do-6_1_fill.sdc do-6_final.sdc))
$(eval $(call pnr_stage,6_report,$(PNR_KEYS)/6_1_fill.key,$(PNR_RESULTS)/6_1_fill.odb,,6_final))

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

# VIEWS OF THE TREE AND THE ROUTED DESIGN
# DEF for the clock report, the picture and sign-off, and timing at each corner in a session of its
# own: wires estimated after the tree, and after routing those that the final report extracted.
PNR_LIBS_FAST = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib

# $(1): database, $(2): wires, $(3): stem of the reports, $(4): settings for the constraints
define pnr_corner_timing
	$(4) TIMING_LIBS="$(PNR_LIBS_SLOW)" TIMING_DB=$(1) TIMING_SDC=$(FUNC_SDC) TIMING_WIRES=$(2) \
		$(LAYPNR) -exit -no_splash -threads $(NUM_CORES) flow/corner_timing.tcl > $(3)_slow.txt 2>&1 \
		|| { tail -20 $(3)_slow.txt; exit 1; }
	$(4) TIMING_LIBS="$(PNR_LIBS_FAST)" TIMING_DB=$(1) TIMING_SDC=$(FUNC_SDC) TIMING_WIRES=$(2) \
		$(LAYPNR) -exit -no_splash -threads $(NUM_CORES) flow/corner_timing.tcl > $(3)_fast.txt 2>&1 \
		|| { tail -20 $(3)_fast.txt; exit 1; }
	@for corner in slow fast; do echo "$$corner:"; grep -E '^(worst slack|tns)' $(3)_$$corner.txt; done
endef

$(CTS_DEF): $(PNR_RESULTS)/4_1_cts.odb flow/corner_timing.tcl
	{ echo 'read_db $(PNR_RESULTS)/4_cts.odb'; echo 'write_def $@'; } > $(GWE_BUILD)/cts_views.tcl
	$(LAYPNR) -exit -no_splash $(GWE_BUILD)/cts_views.tcl > $(GWE_BUILD)/cts_views.log 2>&1 \
		|| { tail -20 $(GWE_BUILD)/cts_views.log; exit 1; }
	$(call pnr_corner_timing,$(PNR_RESULTS)/4_cts.odb,placement,$(GWE_BUILD)/cts_timing)

$(ROUTED_DEF): $(PNR_RESULTS)/6_final.odb flow/corner_timing.tcl
	cp $(PNR_RESULTS)/6_final.def $@
	cp $(PNR_RESULTS)/6_final.v $(ROUTED_NETLIST)
	cp $(PNR_RESULTS)/6_final.spef $(ROUTED_SPEF)
	$(call pnr_corner_timing,$(PNR_RESULTS)/6_final.odb,$(PNR_RESULTS)/6_final.spef,$(GWE_BUILD)/routed_timing)
	@grep 'DRT-0199' $(PNR_LOGS)/5_2_route.log | tail -1
	@grep -E 'ANT-000[12]' $(PNR_LOGS)/5_2_route.log | tail -2

$(ROUTED_NETLIST) $(ROUTED_SPEF): $(ROUTED_DEF)

# GDS
# The merge runs in KLayout, through the flow.
$(PNR_RESULTS)/6_final.gds: $(PNR_RESULTS)/6_final.odb
	$(PNR_MAKE) do-gds

$(GDS): $(PNR_RESULTS)/6_final.gds
	cp $< $@

.PHONY: floorplan place cts grt route gds
floorplan: $(PNR_RESULTS)/2_4_floorplan_pdn.odb
place: $(PLACED_DEF)
cts: $(CTS_DEF)
grt: $(PNR_RESULTS)/5_1_grt.odb
route: $(ROUTED_DEF)
gds: $(GDS)
