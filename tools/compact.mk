# Trials of the compact derivative's floorplan at placement and global route with laypnr, each in a
# build folder of its own, and the reading of the chosen one by unit and by port. Run them from the
# base's make (no REVISION).
TRIALS_DIR = $(BUILD)/trials
COMPACT_TRIALS = trial-1 trial-2 trial-3 trial-4 trial-5
# trial-1: band A at 58% of the free height, placer aiming at full tiles
# trial-2: band A at 52.7%, from the placed area of its units
# trial-3: as trial-2, placer aiming at 90% (the layout)
# trial-4: as trial-3, window column nets on Metal4 and Metal5
# trial-5: as trial-3, band A at 55.6%, from the corrected equal-density estimate
TRIAL_ARGS_trial-1 = GWE_BAND_A_SHARE=0.58 GLOBAL_PLACEMENT_ARGS=
TRIAL_ARGS_trial-2 = GLOBAL_PLACEMENT_ARGS=
TRIAL_ARGS_trial-3 =
TRIAL_ARGS_trial-4 =
TRIAL_ARGS_trial-5 = GWE_BAND_A_SHARE=0.556
TRIAL_ENV_trial-4 = PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/column_layers.tcl
TRIAL_LOGS = flow/logs/ihp-sg13g2/gwe/gwe_compact

.PHONY: compact-trials $(COMPACT_TRIALS)
$(COMPACT_TRIALS):
	$(TRIAL_ENV_$@) $(COMPACT_MAKE) place grt BUILD=$(TRIALS_DIR)/$@ $(TRIAL_ARGS_$@) > $(TRIALS_DIR)/$@.log 2>&1 \
		|| { tail -20 $(TRIALS_DIR)/$@.log; exit 1; }

# Global route of each trial: band A, the congestion by layer and the tightest tile, the worst setup
# slack once the tree is built, and the placed cell area of each band and open area.
compact-trials:
	@mkdir -p $(TRIALS_DIR)
	@for trial in $(COMPACT_TRIALS); do $(MAKE) --no-print-directory $$trial || exit 1; done
	@for trial in $(COMPACT_TRIALS); do \
		logs=$(TRIALS_DIR)/$$trial/gwe_compact/$(TRIAL_LOGS); \
		echo "$$trial"; \
		grep -h -o 'band A .*' $$logs/2_1_floorplan.log; \
		grep -h -o 'Window column nets .*' $$logs/5_1_grt.log; \
		sed -n '/GRT-0096/,/^Total/p' $$logs/5_1_grt.log | grep -E '^(Layer|Metal[2-5]|Total)'; \
		grep -h 'GRT-9011' $$logs/5_1_grt.log | sed 's/.*Tightest/Tightest/'; \
		grep -h -A1 '^worst slack max' $$logs/4_1_cts.log | sed 's/^/after the tree, slow: /'; \
		python3 scripts/band_areas.py $(TRIALS_DIR)/$$trial/gwe_compact/placed.def --lef $(UTILIZATION_LEF) \
			--pin-channel $$(grep -h -o 'pin channels [0-9.]*' $$logs/2_1_floorplan.log | cut -d ' ' -f 3) || exit 1; \
		echo; \
	done | tee $(TRIALS_DIR)/summary.txt

# Setup slack by unit of every endpoint under 1.3 ns in the routed base, in the derivative after
# placement, after the tree and after routing, and its port paths by interface after the tree.
COMPACT_RESULTS = $(COMPACT_BUILD)/flow/results/ihp-sg13g2/gwe/gwe_compact
COMPACT_REPORT = $(COMPACT_BUILD)/place_report

.PHONY: compact-place-report
compact-place-report: $(PNR_RESULTS)/6_final.odb scripts/endpoint_slacks.tcl scripts/endpoint_units.py
	$(COMPACT_MAKE) route
	@mkdir -p $(COMPACT_REPORT)
	$(call endpoint_slacks,$(PNR_RESULTS)/6_final.odb,$(PNR_RESULTS)/6_final.spef,base,$(COMPACT_REPORT)/base_8695.tsv)
	$(call endpoint_slacks,$(COMPACT_RESULTS)/3_place.odb,placement,gwe_compact,$(COMPACT_REPORT)/compact_place.tsv)
	$(call endpoint_slacks,$(COMPACT_RESULTS)/4_cts.odb,tree,gwe_compact,$(COMPACT_REPORT)/compact_cts.tsv)
	$(call endpoint_slacks,$(COMPACT_RESULTS)/6_final.odb,$(COMPACT_RESULTS)/6_final.spef,gwe_compact,$(COMPACT_REPORT)/compact_route.tsv)
	python3 scripts/endpoint_units.py --units scripts/unit_prefixes.tsv --reference $(COMPACT_REPORT)/base_8695.tsv \
		--below 1.3 --layout "compact placed" $(COMPACT_REPORT)/compact_place.tsv \
		--layout "compact with tree" $(COMPACT_REPORT)/compact_cts.tsv \
		--layout "compact routed" $(COMPACT_REPORT)/compact_route.tsv | tee $(COMPACT_REPORT)/units.md
	GWE_REVISION=gwe_compact SIGNOFF_MODE=func SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_ROLE=slow \
	TIMING_REVISION=gwe_compact TIMING_MODE=func TIMING_CORNER=slow TIMING_COMMAND="make compact-place-report" \
	TIMING_LIBS="$(PNR_LIBS_SLOW)" TIMING_DB=$(COMPACT_RESULTS)/4_cts.odb TIMING_SDC=$(FUNC_SDC) \
	TIMING_SPEF_SIGNOFF=none TIMING_SPEF_FLOW=placement TIMING_REPORT=$(COMPACT_REPORT)/timing_cts_slow.rpt \
	TIMING_PORTS=$(COMPACT_REPORT)/ports_cts_slow.rpt TIMING_CONSTRAINTS=$(COMPACT_REPORT)/ports_cts_slow.sdc \
		$(LAYPNR) -exit -no_splash -threads $(NUM_CORES) scripts/handoff_timing.tcl > $(COMPACT_REPORT)/ports_cts.log 2>&1 \
		|| { tail -20 $(COMPACT_REPORT)/ports_cts.log; exit 1; }
	@grep -E '^(func slow|[a-zA-Z4 ,-]+: worst)' $(COMPACT_REPORT)/ports_cts.log

# The routed derivative with its cells coloured by unit, and the tightest tile of its global route
# outlined.
.PHONY: compact-picture
compact-picture: $(COMPACT_DEF) $(UNIT_DIR)/compact.csv
	tile=$$(grep -h -o 'Tightest area ([0-9.]*, [0-9.]*) ([0-9.]*, [0-9.]*) um: [0-9]*%' \
		$(COMPACT_BUILD)/$(TRIAL_LOGS)/5_1_grt.log | tail -1); \
	test -n "$$tile" || { echo "FAIL: no tightest tile in the global route's log"; exit 1; }; \
	box=$$(echo "$$tile" | sed -E 's/.*\(([0-9.]*), ([0-9.]*)\) \(([0-9.]*), ([0-9.]*)\).*/\1,\2,\3,\4/'); \
	share=$$(echo "$$tile" | sed -E 's/.*: ([0-9]*%)/\1/'); \
	$(call unit_picture,$(COMPACT_DEF),$(UNIT_DIR)/compact.csv,doc/images/gwe_compact_routed.png) \
		--title "GWE compact derivative, routed" --mark-box "$$box" \
		--mark-label "tightest global-route tile ($$share)"
