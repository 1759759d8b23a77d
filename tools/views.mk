# Hand-off views of each routed revision, written by laypnr from the revision's database.
# The base comes from the frozen flow; the I/O ECO is a flow variant of its own, with its exported
# files in $(ECO_BUILD). The speed grade is the flow variant gwe_130 in $(GRADE_BUILD), and the
# compact derivative the flow variant gwe_compact in $(COMPACT_BUILD), and the low-power revision the
# flow variant gwe_lp in $(LP_BUILD), all read here from a plain make.
ECO_RESULTS ?= $(PNR_DIR)/results/ihp-sg13g2/gwe/eco
GRADE_RESULTS = $(GRADE_BUILD)/flow/results/ihp-sg13g2/gwe/gwe_130
VIEWS_DB_base = $(PNR_RESULTS)/6_final.odb
VIEWS_DB_eco = $(ECO_RESULTS)/6_final.odb
VIEWS_DB_gwe_130 = $(GRADE_RESULTS)/6_final.odb
VIEWS_DB_gwe_compact = $(COMPACT_BUILD)/flow/results/ihp-sg13g2/gwe/gwe_compact/6_final.odb
VIEWS_DB_gwe_lp = $(LP_BUILD)/flow/results/ihp-sg13g2/gwe/gwe_lp/6_final.odb
VIEWS_SPEF_base = $(ROUTED_SPEF)
VIEWS_SPEF_eco = $(ECO_BUILD)/final.spef
VIEWS_SPEF_gwe_130 = $(GRADE_BUILD)/final.spef
VIEWS_SPEF_gwe_compact = $(COMPACT_BUILD)/final.spef
VIEWS_SPEF_gwe_lp = $(LP_BUILD)/final.spef

PNR_LIBS_TYP = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib

$(addprefix $(VIEWS_DIR)/base/,gwe_slow.lib gwe_typ.lib gwe_fast.lib gwe_pins.csv): $(ROUTED_SPEF)
$(addprefix $(VIEWS_DIR)/eco/,gwe_slow.lib gwe_typ.lib gwe_fast.lib gwe_pins.csv): $(VIEWS_DB_eco) $(VIEWS_SPEF_eco)
$(addprefix $(VIEWS_DIR)/gwe_130/,gwe_slow.lib gwe_typ.lib gwe_fast.lib gwe_pins.csv): $(VIEWS_DB_gwe_130) $(VIEWS_SPEF_gwe_130)
$(addprefix $(VIEWS_DIR)/gwe_compact/,gwe_slow.lib gwe_typ.lib gwe_fast.lib gwe_pins.csv): $(VIEWS_DB_gwe_compact) $(VIEWS_SPEF_gwe_compact)
$(addprefix $(VIEWS_DIR)/gwe_lp/,gwe_slow.lib gwe_typ.lib gwe_fast.lib gwe_pins.csv): $(VIEWS_DB_gwe_lp) $(VIEWS_SPEF_gwe_lp)

# $(1): corner, $(2): its libraries, $(3): revision, $(4): 1 where the session also writes the
# abstract, netlist and constraints
define write_views
	@mkdir -p $(VIEWS_DIR)/$(3) $(VIEWS_DIR)/logs
	GWE_REVISION=$(3) VIEWS_CORNER=$(1) VIEWS_LIBS="$(2)" VIEWS_ABSTRACT=$(4) VIEWS_DIR=$(VIEWS_DIR)/$(3) \
	VIEWS_DB=$(VIEWS_DB_$(3)) VIEWS_SPEF=$(VIEWS_SPEF_$(3)) VIEWS_SDC=$(VIEWS_SDC) \
		$(LAYPNR) -exit -no_splash -threads $(NUM_CORES) scripts/write_views.tcl \
		> $(VIEWS_DIR)/logs/$(3)_$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(3)_$(1).log; exit 1; }
endef

$(VIEWS_DIR)/%/gwe_slow.lib $(VIEWS_DIR)/%/gwe.lef $(VIEWS_DIR)/%/gwe.v $(VIEWS_DIR)/%/gwe.sdc $(VIEWS_DIR)/%/gwe.spef: \
		scripts/write_views.tcl $(VIEWS_SDC)
	$(call write_views,slow,$(PNR_LIBS_SLOW),$*,1)

$(VIEWS_DIR)/%/gwe_typ.lib: scripts/write_views.tcl $(VIEWS_SDC)
	$(call write_views,typ,$(PNR_LIBS_TYP),$*,0)

$(VIEWS_DIR)/%/gwe_fast.lib: scripts/write_views.tcl $(VIEWS_SDC)
	$(call write_views,fast,$(PNR_LIBS_FAST),$*,0)

# CHECK
# $(1): abstract, $(2): netlist, $(3): timing models, $(4): log
VIEWS_LIBERTY = gwe_slow.lib gwe_typ.lib gwe_fast.lib
define check_views
VIEWS_DESIGN=gwe VIEWS_LEF=$(1) VIEWS_NETLIST=$(2) VIEWS_LIBERTY="$(3)" \
		$(LAYPNR) -exit -no_splash scripts/check_views.tcl > $(4) 2>&1
endef

$(VIEWS_DIR)/logs/%_check.log: $(addprefix $(VIEWS_DIR)/%/,$(VIEWS_LIBERTY) gwe.lef gwe.v) scripts/check_views.tcl
	@mkdir -p $(@D)
	$(call check_views,$(VIEWS_DIR)/$*/gwe.lef,$(VIEWS_DIR)/$*/gwe.v,$(addprefix $(VIEWS_DIR)/$*/,$(VIEWS_LIBERTY)),$@.new) \
		|| { grep -E '^(FAIL|VIEWS CHECK)' $@.new; exit 1; }
	@grep -E '^(gwe_|abstract: antenna|VIEWS CHECK)' $@.new
	@mv $@.new $@

# The check must fail on a copy of the slow model that has lost the pin tip_irq, and on a copy of the
# abstract whose pin pix_valid has lost its gate area.
.PHONY: views-check-fails
views-check-fails: $(addprefix $(VIEWS_DIR)/base/,$(VIEWS_LIBERTY) gwe.lef gwe.v)
	@mkdir -p $(VIEWS_DIR)/broken
	sed '/^    pin("tip_irq") {/,/^    }/d' $(VIEWS_DIR)/base/gwe_slow.lib > $(VIEWS_DIR)/broken/gwe_slow.lib
	@! cmp -s $(VIEWS_DIR)/base/gwe_slow.lib $(VIEWS_DIR)/broken/gwe_slow.lib || { echo "the broken copy is unchanged"; exit 1; }
	! $(call check_views,$(VIEWS_DIR)/base/gwe.lef,$(VIEWS_DIR)/base/gwe.v,$(VIEWS_DIR)/broken/gwe_slow.lib,$(VIEWS_DIR)/broken/check.log)
	grep '^FAIL: gwe_slow lacks tip_irq' $(VIEWS_DIR)/broken/check.log
	grep '^VIEWS CHECK FAIL' $(VIEWS_DIR)/broken/check.log
	sed '/^  PIN pix_valid$$/,/^  END pix_valid$$/{/ANTENNAGATEAREA/d}' $(VIEWS_DIR)/base/gwe.lef > $(VIEWS_DIR)/broken/gwe.lef
	@! cmp -s $(VIEWS_DIR)/base/gwe.lef $(VIEWS_DIR)/broken/gwe.lef || { echo "the broken copy is unchanged"; exit 1; }
	! $(call check_views,$(VIEWS_DIR)/broken/gwe.lef,$(VIEWS_DIR)/base/gwe.v,$(addprefix $(VIEWS_DIR)/base/,$(VIEWS_LIBERTY)),$(VIEWS_DIR)/broken/check_antenna.log)
	grep '^FAIL: pix_valid has no ANTENNAGATEAREA' $(VIEWS_DIR)/broken/check_antenna.log
	grep '^VIEWS CHECK FAIL' $(VIEWS_DIR)/broken/check_antenna.log

# TIMING REPORTS
# Worst paths of each mode at the slow and fast corners, and the port paths of the function mode,
# from the revision's routed database, one corner a session.
VIEWS_LIBS_slow = $(PNR_LIBS_SLOW)
VIEWS_LIBS_fast = $(PNR_LIBS_FAST)
VIEWS_MODE_SDC_func = $(FUNC_SDC)
VIEWS_MODE_SDC_shift = $(SHIFT_SDC)
VIEWS_MODE_ENV_eco_func = GWE_REVISION=eco
VIEWS_MODE_ENV_gwe_130_func = GWE_REVISION=gwe_130
VIEWS_MODE_ENV_gwe_compact_func = GWE_REVISION=gwe_compact
VIEWS_MODE_ENV_gwe_lp_func = GWE_REVISION=gwe_lp

# $(1): revision, $(2): mode, $(3): corner
define views_timing
$(VIEWS_DIR)/$(1)/timing_$(2)_$(3).rpt $(if $(filter func,$(2)),$(VIEWS_DIR)/$(1)/ports_$(3).rpt) &: \
		scripts/handoff_timing.tcl $(VIEWS_MODE_SDC_$(2)) $(VIEWS_DB_$(1)) $(VIEWS_SPEF_$(1)) \
		$(wildcard $(VIEWS_SIGNOFF_$(1))/parasitics/$(VIEWS_CORNER_$(3)).spef)
	@mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_DIR)/logs
	$(VIEWS_MODE_ENV_$(1)_$(2)) SIGNOFF_MODE=$(2) SIGNOFF_CORNER=$(VIEWS_CORNER_$(3)) SIGNOFF_ROLE=$(3) \
	TIMING_REVISION=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_COMMAND="make $(VIEWS_TARGET_$(1))" \
	TIMING_LIBS="$(VIEWS_LIBS_$(3))" TIMING_DB=$(VIEWS_DB_$(1)) TIMING_SDC=$(VIEWS_MODE_SDC_$(2)) \
	TIMING_SPEF_SIGNOFF=$(VIEWS_SIGNOFF_$(1))/parasitics/$(VIEWS_CORNER_$(3)).spef TIMING_SPEF_FLOW=$(VIEWS_SPEF_$(1)) \
	TIMING_REPORT=$(VIEWS_DIR)/$(1)/timing_$(2)_$(3).rpt \
	$(if $(filter func,$(2)),TIMING_PORTS=$(VIEWS_DIR)/$(1)/ports_$(3).rpt TIMING_CONSTRAINTS=$(VIEWS_DIR)/logs/$(1)_ports_$(3).sdc) \
		$(LAYPNR) -exit -no_splash -threads $(NUM_CORES) scripts/handoff_timing.tcl \
		> $(VIEWS_DIR)/logs/$(1)_timing_$(2)_$(3).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(1)_timing_$(2)_$(3).log; exit 1; }
	@grep -E '^$(2) $(3): ' $(VIEWS_DIR)/logs/$(1)_timing_$(2)_$(3).log
endef

$(foreach revision,base eco gwe_130 gwe_compact gwe_lp,$(foreach mode,func shift,$(foreach corner,slow fast, \
	$(eval $(call views_timing,$(revision),$(mode),$(corner))))))

# PIN ORDER
$(VIEWS_DIR)/%/gwe_pins.csv: scripts/pin_order.tcl
	@mkdir -p $(@D) $(VIEWS_DIR)/logs
	PINS_DB=$(VIEWS_DB_$*) PINS_CSV=$@ PINS_COMMAND="make $(VIEWS_PINS_TARGET_$*)" \
		$(LAYPNR) -exit -no_splash scripts/pin_order.tcl > $(VIEWS_DIR)/logs/$*_pin_order.log 2>&1; \
		status=$$?; tail -2 $(VIEWS_DIR)/logs/$*_pin_order.log; exit $$status
