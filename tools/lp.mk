# Reading of the low-power revision by unit with laypnr: setup slack of the endpoints that were close
# in the compact derivative's routed layout, read in the revision after placement, after the tree and
# after routing; the enable slack at every clock gate by the unit of its registers; and the port paths
# by interface after the tree. Run it from the base's make (no REVISION).
LP_RESULTS = $(LP_BUILD)/flow/results/ihp-sg13g2/gwe/gwe_lp
LP_REPORT = $(LP_BUILD)/place_report
COMPACT_ROUTED_ODB = $(COMPACT_BUILD)/flow/results/ihp-sg13g2/gwe/gwe_compact/6_final.odb
# The revision's endpoints are read up to a whole period of slack, so that every gate's enable is in.
LP_SLACK_MAX = 8.695

.PHONY: lp-place-report
lp-place-report: scripts/endpoint_slacks.tcl scripts/endpoint_units.py tests/scan/gate_enables.py
	$(LP_MAKE) route
	@mkdir -p $(LP_REPORT)
	python3 tests/scan/gate_enables.py $(LP_BUILD)/final.v --units scripts/unit_prefixes.tsv \
		--gates-out $(LP_REPORT)/gates.tsv > $(LP_REPORT)/gates.txt || { cat $(LP_REPORT)/gates.txt; exit 1; }
	$(call endpoint_slacks,$(COMPACT_ROUTED_ODB),$(COMPACT_BUILD)/final.spef,gwe_compact,$(LP_REPORT)/compact_route.tsv)
	ENDPOINTS_SLACK_MAX=$(LP_SLACK_MAX) $(call endpoint_slacks,$(LP_RESULTS)/3_place.odb,placement,gwe_lp,$(LP_REPORT)/lp_place.tsv)
	ENDPOINTS_SLACK_MAX=$(LP_SLACK_MAX) $(call endpoint_slacks,$(LP_RESULTS)/4_cts.odb,tree,gwe_lp,$(LP_REPORT)/lp_cts.tsv)
	ENDPOINTS_SLACK_MAX=$(LP_SLACK_MAX) $(call endpoint_slacks,$(LP_RESULTS)/6_final.odb,$(LP_RESULTS)/6_final.spef,gwe_lp,$(LP_REPORT)/lp_route.tsv)
	python3 scripts/endpoint_units.py --units scripts/unit_prefixes.tsv --reference $(LP_REPORT)/compact_route.tsv \
		--below 1.3 --gates $(LP_REPORT)/gates.tsv --layout "lp placed" $(LP_REPORT)/lp_place.tsv \
		--layout "lp with tree" $(LP_REPORT)/lp_cts.tsv \
		--layout "lp routed" $(LP_REPORT)/lp_route.tsv | tee $(LP_REPORT)/units.md
	GWE_REVISION=gwe_lp SIGNOFF_MODE=func SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_ROLE=slow \
	TIMING_REVISION=gwe_lp TIMING_MODE=func TIMING_CORNER=slow TIMING_COMMAND="make lp-place-report" \
	TIMING_LIBS="$(PNR_LIBS_SLOW)" TIMING_DB=$(LP_RESULTS)/4_cts.odb TIMING_SDC=$(FUNC_SDC) \
	TIMING_SPEF_SIGNOFF=none TIMING_SPEF_FLOW=placement TIMING_REPORT=$(LP_REPORT)/timing_cts_slow.rpt \
	TIMING_PORTS=$(LP_REPORT)/ports_cts_slow.rpt TIMING_CONSTRAINTS=$(LP_REPORT)/ports_cts_slow.sdc \
		$(LAYPNR) -exit -no_splash -threads $(NUM_CORES) scripts/handoff_timing.tcl > $(LP_REPORT)/ports_cts.log 2>&1 \
		|| { tail -20 $(LP_REPORT)/ports_cts.log; exit 1; }
	@grep -E '^(func slow|[a-zA-Z4 ,-]+: worst)' $(LP_REPORT)/ports_cts.log
	@grep -E 'GRT-0096|^(Layer|Metal[2-5]|Total)|Tightest' $(LP_BUILD)/flow/logs/ihp-sg13g2/gwe/gwe_lp/5_1_grt.log \
		| grep -v GRT-0096 | tee $(LP_REPORT)/congestion.txt
