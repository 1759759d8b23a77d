# Reading of the speed grade's first placement with laypnr: setup slack by unit of every endpoint
# that had less than 1.3 ns in the routed base at 8.695 ns, in the base read at 7.692 ns and in the
# grade after placement, after the tree and after routing; and the grade's port paths by interface
# after the tree, with wires estimated from the placement. Run it from the base's make (no REVISION).
GRADE_RESULTS = $(GRADE_BUILD)/flow/results/ihp-sg13g2/gwe/gwe_130
GRADE_REPORT = $(GRADE_BUILD)/place_report

# $(1): database, $(2): wires, $(3): revision, $(4): output
define endpoint_slacks
	GWE_REVISION=$(3) ENDPOINTS_LIBS="$(PNR_LIBS_SLOW)" ENDPOINTS_DB=$(1) ENDPOINTS_WIRES=$(2) \
	ENDPOINTS_SDC=$(FUNC_SDC) ENDPOINTS_OUT=$(4) \
		$(LAYPNR) -exit -no_splash -threads $(NUM_CORES) scripts/endpoint_slacks.tcl > $(4).log 2>&1 \
		|| { tail -20 $(4).log; exit 1; }
endef

.PHONY: grade-place-report
grade-place-report: $(PNR_RESULTS)/6_final.odb scripts/endpoint_slacks.tcl scripts/endpoint_units.py
	$(GRADE_MAKE) route
	@mkdir -p $(GRADE_REPORT)
	$(call endpoint_slacks,$(PNR_RESULTS)/6_final.odb,$(PNR_RESULTS)/6_final.spef,base,$(GRADE_REPORT)/base_8695.tsv)
	$(call endpoint_slacks,$(PNR_RESULTS)/6_final.odb,$(PNR_RESULTS)/6_final.spef,gwe_130,$(GRADE_REPORT)/base_7692.tsv)
	$(call endpoint_slacks,$(GRADE_RESULTS)/3_place.odb,placement,gwe_130,$(GRADE_REPORT)/grade_place.tsv)
	$(call endpoint_slacks,$(GRADE_RESULTS)/4_cts.odb,tree,gwe_130,$(GRADE_REPORT)/grade_cts.tsv)
	$(call endpoint_slacks,$(GRADE_RESULTS)/6_final.odb,$(GRADE_RESULTS)/6_final.spef,gwe_130,$(GRADE_REPORT)/grade_route.tsv)
	python3 scripts/endpoint_units.py --units scripts/unit_prefixes.tsv --reference $(GRADE_REPORT)/base_8695.tsv \
		--below 1.3 --layout "1.0 at 7.692" $(GRADE_REPORT)/base_7692.tsv \
		--layout "grade placed" $(GRADE_REPORT)/grade_place.tsv --layout "grade with tree" $(GRADE_REPORT)/grade_cts.tsv \
		--layout "grade routed" $(GRADE_REPORT)/grade_route.tsv | tee $(GRADE_REPORT)/units.md
	GWE_REVISION=gwe_130 SIGNOFF_MODE=func SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_ROLE=slow \
	TIMING_REVISION=gwe_130 TIMING_MODE=func TIMING_CORNER=slow TIMING_COMMAND="make grade-place-report" \
	TIMING_LIBS="$(PNR_LIBS_SLOW)" TIMING_DB=$(GRADE_RESULTS)/4_cts.odb TIMING_SDC=$(FUNC_SDC) \
	TIMING_SPEF_SIGNOFF=none TIMING_SPEF_FLOW=placement TIMING_REPORT=$(GRADE_REPORT)/timing_cts_slow.rpt \
	TIMING_PORTS=$(GRADE_REPORT)/ports_cts_slow.rpt TIMING_CONSTRAINTS=$(GRADE_REPORT)/ports_cts_slow.sdc \
		$(LAYPNR) -exit -no_splash -threads $(NUM_CORES) scripts/handoff_timing.tcl > $(GRADE_REPORT)/ports_cts.log 2>&1 \
		|| { tail -20 $(GRADE_REPORT)/ports_cts.log; exit 1; }
	@grep -E '^(func slow|[a-zA-Z4 ,-]+: worst)' $(GRADE_REPORT)/ports_cts.log
