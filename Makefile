NUM_CORES ?= 8
BUILD = build

# REVISION
# The base and its I/O ECO build in build/gwe and build/gwe_eco. REVISION=gwe_130 builds the speed
# grade, REVISION=gwe_compact the compact derivative and REVISION=gwe_lp the low-power revision, from
# the same RTL, each in a build folder and flow variant of its own; the constraints and the flow's
# settings and hooks read GWE_REVISION. Only the low-power revision infers clock gates in synthesis.
REVISION ?= base
ifneq ($(filter-out base gwe_130 gwe_compact gwe_lp,$(REVISION)),)
$(error REVISION is $(REVISION), not base, gwe_130, gwe_compact or gwe_lp)
endif
GWE_BUILD = $(BUILD)/$(if $(filter base,$(REVISION)),gwe,$(REVISION))
ifneq ($(filter gwe_130 gwe_compact gwe_lp,$(REVISION)),)
export GWE_REVISION = $(REVISION)
endif
FUNC_SDC = constraints/gwe_func.sdc
PLACED_DEF = $(GWE_BUILD)/placed.def
PLACED_NETLIST = $(GWE_BUILD)/placed.v
CTS_DEF = $(GWE_BUILD)/cts.def
ROUTED_DEF = $(GWE_BUILD)/final.def
ROUTED_NETLIST = $(GWE_BUILD)/final.v
ROUTED_SPEF = $(GWE_BUILD)/final.spef
GDS = $(GWE_BUILD)/final.gds
ECO_BUILD = $(BUILD)/gwe_eco
ECO_DEF = $(ECO_BUILD)/final.def
ECO_NETLIST = $(ECO_BUILD)/final.v
ECO_SPEF = $(ECO_BUILD)/final.spef
ECO_GDS = $(ECO_BUILD)/final.gds
COMPACT_BUILD = $(BUILD)/gwe_compact

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

.PHONY: all ci check check-fails early design picture route-picture clock-report clock-report-fails FORCE
.PHONY: scan-sim scan-sim-fails xcheck xcheck-fails bench-counts bench-counts-fails units units-fails
all: place

# CI and clean rebuilds start without build/; it is then a plain folder.
$(shell test -d $(BUILD) || { rm -f $(BUILD); mkdir -p $(BUILD); })

include tools/synth.mk
include tools/pnr.mk
include tools/equiv.mk
include tools/sim.mk
include tools/eco.mk

# CHECKS
check: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) $(DEF_CHECKER) -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl \
		2>&1 | tee $(GWE_BUILD)/check_floorplan.log
	@grep -q '^FLOORPLAN CHECK PASS' $(GWE_BUILD)/check_floorplan.log

# The check must fail on a copy of the placed design with one macro turned to R180 and a die one
# row taller than the frozen outline.
check-fails: $(PLACED_DEF)
	sed -E -e 's/^( *- [^ ]*u_align[^ ]* RM_[^ ]* \+ FIXED \( [0-9]+ [0-9]+ \)) (N|FS) ;/\1 S ;/' \
		-e 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;/echo "DIEAREA ( 0 0 ) ( \1 $$((\2 + 3780)) ) ;"/e' \
		$(PLACED_DEF) > $(GWE_BUILD)/broken.def
	@! cmp -s $(PLACED_DEF) $(GWE_BUILD)/broken.def || { echo "the broken copy is unchanged"; exit 1; }
	! CHECK_DEF=$(GWE_BUILD)/broken.def $(DEF_CHECKER) -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl \
		> $(GWE_BUILD)/check_broken.log 2>&1
	grep '^FAIL: macro placement' $(GWE_BUILD)/check_broken.log
	grep '^FAIL: die is' $(GWE_BUILD)/check_broken.log

early: $(PLACED_DEF)
	signoff run signoff/gwe.toml -j $(NUM_CORES) --early $(PLACED_DEF) --out $(BUILD)/signoff/gwe.early

# The mutants repeat the bench runs many times, so they get every core the machine has.
design:
	signoff run signoff/gwe.toml -j $(shell nproc) --only lock,design,bench,mutants,coverage

# UNIT CELLS
# Every cell of a netlist is given a unit of the plan's size table, by its name or by the nearest
# register or macro that it feeds.
UNIT_DIR = $(BUILD)/units
UNIT_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
unit_cells = python3 scripts/unit_cells.py $(1) --csv $(2).csv --summary $(2).txt \
	--table scripts/unit_prefixes.tsv --liberty $(UNIT_LIBERTY)

.PHONY: unit-cells unit-cells-fails
unit-cells: $(SYNTH_NETLIST) scripts/unit_cells.py scripts/unit_prefixes.tsv
	@mkdir -p $(UNIT_DIR)
	$(call unit_cells,$(SYNTH_NETLIST),$(UNIT_DIR)/synth)

$(UNIT_DIR)/base.csv: $(ROUTED_NETLIST) scripts/unit_cells.py scripts/unit_prefixes.tsv
	@mkdir -p $(@D)
	$(call unit_cells,$<,$(basename $@)) > $(basename $@).log || { cat $(basename $@).log; exit 1; }

$(UNIT_DIR)/compact.csv: $(COMPACT_BUILD)/final.v scripts/unit_cells.py scripts/unit_prefixes.tsv
	@mkdir -p $(@D)
	$(call unit_cells,$<,$(basename $@)) > $(basename $@).log || { cat $(basename $@).log; exit 1; }

$(UNIT_DIR)/eco.csv: $(ECO_NETLIST) scripts/unit_cells.py scripts/unit_prefixes.tsv
	@mkdir -p $(@D)
	$(call unit_cells,$<,$(basename $@)) > $(basename $@).log || { cat $(basename $@).log; exit 1; }

# The attribution must fail on a copy of the netlist whose reset registers sit under a path that no
# unit owns, and on a copy with one instance written twice.
unit-cells-fails: $(SYNTH_NETLIST)
	@mkdir -p $(UNIT_DIR)/broken
	sed -E 's/^( *sg13g2_[a-z0-9_]+ )\\u_reset\./\1\\u_spare./' $< > $(UNIT_DIR)/broken/path.v
	@! cmp -s $< $(UNIT_DIR)/broken/path.v || { echo "the broken copy is unchanged"; exit 1; }
	! $(call unit_cells,$(UNIT_DIR)/broken/path.v,$(UNIT_DIR)/broken/path) > $(UNIT_DIR)/broken/path.log
	grep '^FAIL: no unit for the path of u_spare' $(UNIT_DIR)/broken/path.log
	awk '!done && /^ *sg13g2_[a-z0-9_]+ _[0-9]+_ /{grab = 1} grab {block = block $$0 "\n"; if (/\);/) {grab = 0; done = 1}} \
		/^endmodule/ {printf "%s", block} {print}' $< > $(UNIT_DIR)/broken/count.v
	@! cmp -s $< $(UNIT_DIR)/broken/count.v || { echo "the broken copy is unchanged"; exit 1; }
	! $(call unit_cells,$(UNIT_DIR)/broken/count.v,$(UNIT_DIR)/broken/count) > $(UNIT_DIR)/broken/count.log
	grep '^FAIL: .* instance statements' $(UNIT_DIR)/broken/count.log

# LAYOUT PICTURE
picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(GWE_BUILD)/placed.png PICTURE_WIDTH=640 \
		openroad -no_init -exit scripts/layout_picture.tcl > $(GWE_BUILD)/picture.log 2>&1
	@echo "picture in $(GWE_BUILD)/placed.png"

# The routed pictures of both revisions, with the cells coloured by unit, are committed in doc/images.
PICTURE_PYTHON ?= python3
PICTURE_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
unit_picture = $(PICTURE_PYTHON) scripts/unit_picture.py --def $(1) --units $(2) --png $(3) --lef $(PICTURE_LEF)

route-picture: $(ROUTED_DEF) $(UNIT_DIR)/base.csv
	$(call unit_picture,$(ROUTED_DEF),$(UNIT_DIR)/base.csv,doc/images/gwe_routed.png) \
		--title "GWE base, routed" --mark-pins '^(bgi|bgo)_' --mark-label "background pins"

# CLOCK TREE
# Insertion delay and skew at the slow and fast corners, on the extracted routed design, and each
# SRAM's clock offset from its capture registers, which the speed grade holds to 0.1 to 0.3 ns.
clock-report: $(ROUTED_DEF)
	CLOCK_DEF=$(ROUTED_DEF) CLOCK_SPEF=$(ROUTED_SPEF) CLOCK_SDC=$(FUNC_SDC) CLOCK_REVISION=$(REVISION) \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl > $(GWE_BUILD)/clock_report.log 2>&1; \
		status=$$?; sed -n '/^Clock latency/,$$p' $(GWE_BUILD)/clock_report.log; exit $$status

# The report must fail on a copy of the tree in which one leaf buffer of the SRAMs is moved to the
# far corner of the die.
clock-report-fails: $(CTS_DEF)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		name = re.search(r"\( (\S+) X \) \( \S+u_macro A_CLK \)", text).group(1); \
		print(name, file=sys.stderr); \
		moved = re.sub(r"(- " + re.escape(name) + r" \S+ .*?PLACED \( )\d+ \d+( \))", r"\g<1>20000 20000\g<2>", text, count=1, flags=re.S); \
		open(sys.argv[2], "w").write(moved)' $(CTS_DEF) $(GWE_BUILD)/broken_clock.def
	@! cmp -s $(CTS_DEF) $(GWE_BUILD)/broken_clock.def || { echo "the broken copy is unchanged"; exit 1; }
	! CLOCK_DEF=$(GWE_BUILD)/broken_clock.def CLOCK_SDC=$(FUNC_SDC) \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl > $(GWE_BUILD)/clock_broken.log 2>&1
	grep -E '^(FAIL|CLOCK REPORT)' $(GWE_BUILD)/clock_broken.log

# The speed grade's offsets must fail on the base's routed layout, whose SRAMs are clocked with
# their capture registers.
BASE_DEF = $(BUILD)/gwe/final.def
BASE_SPEF = $(BUILD)/gwe/final.spef

.PHONY: clock-offsets-fails
clock-offsets-fails: $(BASE_DEF)
	! CLOCK_DEF=$(BASE_DEF) CLOCK_SPEF=$(BASE_SPEF) CLOCK_SDC=$(FUNC_SDC) CLOCK_REVISION=gwe_130 GWE_REVISION=gwe_130 \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl > $(GWE_BUILD)/clock_offsets_base.log 2>&1
	grep '^FAIL: SRAM clock offsets outside' $(GWE_BUILD)/clock_offsets_base.log
	grep '^CLOCK REPORT FAIL' $(GWE_BUILD)/clock_offsets_base.log

# HOLD EDGES
# Hold at the fast corner in both modes, once with the specified driver on every input, clk
# included, and once with an ideal edge at clk, on the sign-off run's extraction where the
# revision's run has left one.
# HOLD_LAYOUT names another routed layout's folder (the I/O ECO's, by eco-hold-edges), and HOLD_ENV
# the revision that its constraints take.
HOLD_LAYOUT ?= $(GWE_BUILD)
HOLD_ENV ?=
HOLD_DIR = $(HOLD_LAYOUT)/hold
HOLD_SIGNOFF_SPEF = $(BUILD)/signoff/$(notdir $(HOLD_LAYOUT))-release/parasitics/fast_1p32V_m40C.spef
HOLD_SDC_func = $(FUNC_SDC)
HOLD_SDC_shift = constraints/gwe_shift.sdc

# $(1): mode, $(2): report, $(3): log
define hold_edges
$(HOLD_ENV) HOLD_MODE=$(1) HOLD_SDC=$(HOLD_SDC_$(1)) HOLD_DEF=$(HOLD_LAYOUT)/final.def HOLD_SPEF_FLOW=$(HOLD_LAYOUT)/final.spef \
	HOLD_SPEF_SIGNOFF=$(HOLD_SIGNOFF_SPEF) HOLD_REPORT=$(2) SIGNOFF_CORNER=fast_1p32V_m40C SIGNOFF_ROLE=fast \
	openroad -no_init -exit -threads $(NUM_CORES) scripts/hold_edges.tcl > $(3) 2>&1
endef

.PHONY: hold-edges hold-edges-fails eco-hold-edges
hold-edges: $(HOLD_LAYOUT)/final.def scripts/hold_edges.tcl
	@mkdir -p $(HOLD_DIR)
	@status=0; \
	$(call hold_edges,func,$(HOLD_DIR)/func.txt,$(HOLD_DIR)/func.log) || status=1; \
	$(call hold_edges,shift,$(HOLD_DIR)/shift.txt,$(HOLD_DIR)/shift.log) || status=1; \
	{ echo "Hold at the fast corner of $(HOLD_LAYOUT)/final.def"; \
	  grep -h -m 1 '^parasitics:' $(HOLD_DIR)/func.log $(HOLD_DIR)/shift.log | sort -u; \
	  printf '%-6s %-7s %9s  %s\n' mode edge hold "worst endpoint"; \
	  grep -h -E '^(func|shift) ' $(HOLD_DIR)/func.log $(HOLD_DIR)/shift.log; \
	  grep -h -E '^(FAIL|Error|HOLD EDGES)' $(HOLD_DIR)/func.log $(HOLD_DIR)/shift.log; \
	  if [ $$status -eq 0 ]; then echo "HOLD EDGES PASS"; else echo "HOLD EDGES FAIL"; fi; \
	  for mode in func shift; do echo; cat $(HOLD_DIR)/$$mode.txt 2>/dev/null || echo "no report of $$mode"; done; \
	} > $(HOLD_LAYOUT)/hold_edges.txt; \
	sed '/^HOLD EDGES [PF]A[SI][SL]$$/q' $(HOLD_LAYOUT)/hold_edges.txt; \
	exit $$status

# The I/O ECO's layout, with its budgets, on its own release run's extraction.
eco-hold-edges: $(ECO_DEF)
	$(MAKE) hold-edges HOLD_LAYOUT=$(ECO_BUILD) HOLD_ENV=GWE_REVISION=eco

# The check must fail once 0.5 ns of hold uncertainty is added to the function mode.
hold-edges-fails: $(HOLD_LAYOUT)/final.def scripts/hold_edges.tcl
	@mkdir -p $(HOLD_DIR)
	! HOLD_EXTRA_UNCERTAINTY=0.5 $(call hold_edges,func,$(HOLD_DIR)/func_margin.txt,$(HOLD_DIR)/func_margin.log)
	grep -E '^(func|shift) ' $(HOLD_DIR)/func_margin.log
	grep '^FAIL: func, driver: worst hold slack' $(HOLD_DIR)/func_margin.log
	grep '^FAIL: func, ideal: worst hold slack' $(HOLD_DIR)/func_margin.log
	grep '^HOLD EDGES FAIL' $(HOLD_DIR)/func_margin.log

# I/O ECO
# The same checks on the ECO's routed layout, with the background pins held to the east edge below
# the keep-out and the ECO's port budgets in the constraints (CHECK_REVISION=eco).
.PHONY: eco-check eco-check-fails eco-picture
eco-check: $(ECO_DEF)
	CHECK_DEF=$(ECO_DEF) CHECK_REVISION=eco GWE_REVISION=eco \
		$(DEF_CHECKER) -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl 2>&1 | tee $(ECO_BUILD)/check_floorplan.log
	@grep -q '^FLOORPLAN CHECK PASS' $(ECO_BUILD)/check_floorplan.log

# The check must fail on the base layout, whose background pins are on the north edge, and on the
# ECO layout read with the base constraints.
eco-check-fails: $(ROUTED_DEF) $(ECO_DEF)
	! CHECK_DEF=$(ROUTED_DEF) CHECK_REVISION=eco GWE_REVISION=eco \
		$(DEF_CHECKER) -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl > $(ECO_BUILD)/check_base.log 2>&1
	grep '^FAIL: pins' $(ECO_BUILD)/check_base.log
	! CHECK_DEF=$(ECO_DEF) CHECK_REVISION=eco \
		$(DEF_CHECKER) -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl > $(ECO_BUILD)/check_base_sdc.log 2>&1
	grep '^FAIL: port budgets' $(ECO_BUILD)/check_base_sdc.log

# Insertion delay and skew of the frozen tree on the ECO's extracted layout.
.PHONY: eco-clock-report
eco-clock-report: $(ECO_DEF)
	CLOCK_DEF=$(ECO_DEF) CLOCK_SPEF=$(ECO_SPEF) CLOCK_SDC=$(FUNC_SDC) CLOCK_REVISION=eco \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl > $(ECO_BUILD)/clock_report.log 2>&1; \
		status=$$?; sed -n '/^Clock latency/,$$p' $(ECO_BUILD)/clock_report.log; exit $$status

eco-picture: $(ECO_DEF) $(UNIT_DIR)/eco.csv
	$(call unit_picture,$(ECO_DEF),$(UNIT_DIR)/eco.csv,doc/images/gwe_eco_routed.png) \
		--title "GWE I/O ECO, routed" --mark-pins '^(bgi|bgo)_' --mark-cells '^eco_port_buffer' \
		--mark-label "moved pins and port buffers"

ci: design place equiv early check check-fails scan-sim scan-sim-fails xcheck xcheck-fails bench-counts bench-counts-fails \
	units units-fails utilization-fails grade-place compact-place \
	synth-check synth-check-fails lp-place lp-scan-gates

# The low-power revision's placed netlist, before the tree: every gate's SCE on scan_en, and the
# check failing on a copy with one gate's SCE tied low.
.PHONY: lp-scan-gates
lp-scan-gates:
	$(MAKE) --no-print-directory REVISION=gwe_lp place
	$(MAKE) --no-print-directory REVISION=gwe_lp scan-gates scan-gates-fails GATES_NETLIST=$(BUILD)/gwe_lp/placed.v GATES_BUFFERED=

# SIMULATION MODELS
CELL_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_256x48_c2_bm_bist.v)

# SCAN SHIFT
# Every chain is traced in the netlist, and the shift test then expects each scan output to return
# its scan input delayed by exactly the traced length. The routed netlist runs the same way
# (SCAN_NETLIST=$(ROUTED_NETLIST)).
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_DIR = $(GWE_BUILD)/scan
SCAN_STEM = $(SCAN_DIR)/$(basename $(notdir $(SCAN_NETLIST)))

$(SCAN_STEM)_chains.f: $(SCAN_NETLIST) FORCE
	@mkdir -p $(@D)
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) -o $@

$(SCAN_STEM)_files.f: $(SCAN_NETLIST) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) tests/scan/gwe_scan_tb.sv > $@

scan-sim: $(SCAN_STEM)_files.f $(SCAN_STEM)_chains.f
	$(call simulate_gates,$^,gwe_scan_tb,$(SCAN_STEM)_shift.log); \
		status=$$?; tail -12 $(SCAN_STEM)_shift.log; exit $$status
	@grep -q '^SCAN SHIFT PASS' $(SCAN_STEM)_shift.log

# The check must fail on a copy of the netlist in which two neighbouring flops of chain 3 have their
# scan inputs swapped: the trace finds a flop off the chains, and the shift test, given the lengths
# of the intact netlist, finds chain 3 one flop short.
scan-sim-fails: $(SCAN_STEM)_chains.f
	python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_STEM)_broken.v --chain 3
	! python3 tests/scan/scan_chains.py $(SCAN_STEM)_broken.v -o $(SCAN_STEM)_broken_chains.f \
		> $(SCAN_STEM)_broken_trace.log 2>&1
	grep '^FAIL' $(SCAN_STEM)_broken_trace.log
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_STEM)_broken.v tests/scan/gwe_scan_tb.sv \
		> $(SCAN_STEM)_broken_files.f
	! $(call simulate_gates,$(SCAN_STEM)_broken_files.f $<,gwe_scan_tb,$(SCAN_STEM)_broken_shift.log)
	grep -m 1 'chain 3: shift' $(SCAN_STEM)_broken_shift.log
	grep 'SCAN SHIFT FAIL' $(SCAN_STEM)_broken_shift.log

# CLOCK GATE ENABLES
# Every clock gate's SCE must be on scan_en, through the scan_en tree, and every gate must drive its
# registers through a buffer of the clock tree. Equivalence and the functional checks hold scan_en
# at 0 and cannot see a gate left off it. The low-power revision must have more gates than the
# RTL's 72. The routed netlist by default.
GATES_NETLIST ?= $(ROUTED_NETLIST)
GATES_LEAST = $(if $(filter gwe_lp,$(REVISION)),$(shell echo $$(($(RTL_CLOCK_GATES) + 1))),$(RTL_CLOCK_GATES))
# The placed netlist has no clock tree yet, so CI checks it with GATES_BUFFERED empty.
GATES_BUFFERED ?= --buffered
gate_enables = python3 tests/scan/gate_enables.py $(1) --units scripts/unit_prefixes.tsv --least $(GATES_LEAST) $(GATES_BUFFERED)

.PHONY: scan-gates scan-gates-fails
scan-gates: $(GATES_NETLIST) tests/scan/gate_enables.py
	@mkdir -p $(SCAN_DIR)
	$(call gate_enables,$(GATES_NETLIST)) > $(SCAN_DIR)/gate_enables.txt; \
		status=$$?; cat $(SCAN_DIR)/gate_enables.txt; exit $$status

# The check must fail on a copy of the netlist in which one gate's SCE is tied low.
scan-gates-fails: $(GATES_NETLIST) tests/scan/gate_enables.py
	@mkdir -p $(SCAN_DIR)
	perl -0pe 's/(sg13g2_slgcp_1 [^;]*?\.SCE\()[^()]*(\))/$${1}1\x27b0$${2}/' $(GATES_NETLIST) > $(SCAN_DIR)/gate_tied.v
	@! cmp -s $(GATES_NETLIST) $(SCAN_DIR)/gate_tied.v || { echo "the broken copy is unchanged"; exit 1; }
	! $(call gate_enables,$(SCAN_DIR)/gate_tied.v) > $(SCAN_DIR)/gate_tied.txt
	grep "^FAIL: .*: SCE on 1'b0" $(SCAN_DIR)/gate_tied.txt
	grep '^CLOCK GATE ENABLES FAIL' $(SCAN_DIR)/gate_tied.txt

# RESET CHECK
# The RTL starts with every register and memory word unknown, and no control output may be
# unknown from the first cycle after both resets.
XCHECK_DIR = $(GWE_BUILD)/xcheck

$(XCHECK_DIR)/files.f: $(SYNTH_DIR)/files.f
	@mkdir -p $(@D)
	@{ cat $<; printf '%s\n' $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.sv tests/xcheck/gwe_xcheck_tb.sv; } > $@

xcheck: $(XCHECK_DIR)/files.f
	$(call simulate,$<,gwe_xcheck_tb,$(XCHECK_DIR)/xcheck.log); \
		status=$$?; tail -15 $(XCHECK_DIR)/xcheck.log; exit $$status
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# The check must fail on a copy of the tracker whose tip_valid register has lost its reset.
xcheck-fails: $(XCHECK_DIR)/files.f
	@mkdir -p $(XCHECK_DIR)/broken
	sed "0,/^ *tip_valid *<= 1'b0;/{//d}" rtl/gwe_tracker.sv > $(XCHECK_DIR)/broken/gwe_tracker.sv
	@! cmp -s rtl/gwe_tracker.sv $(XCHECK_DIR)/broken/gwe_tracker.sv || { echo "the broken copy is unchanged"; exit 1; }
	sed 's#^rtl/gwe_tracker.sv$$#$(XCHECK_DIR)/broken/gwe_tracker.sv#' $< > $(XCHECK_DIR)/broken/files.f
	! $(call simulate,$(XCHECK_DIR)/broken/files.f,gwe_xcheck_tb,$(XCHECK_DIR)/xcheck_broken.log)
	grep -E 'tip_valid is|XCHECK FAIL' $(XCHECK_DIR)/xcheck_broken.log

# ORIENTATION COUNTS
# The top's ORIENTATIONS parameter may be 6 to 10 (GWE specification, Orientation count). The
# sign-off runs take the default of 6; here the bench's twelve runs go on the RTL at each other
# count, with the reference model at the same count, one run a job.
BENCH_COUNTS = 7 8 9 10
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)
BENCH_DIR = $(GWE_BUILD)/bench
BENCH_LOGS = $(foreach n,$(BENCH_COUNTS),$(foreach t,$(BENCH_RUNS),$(BENCH_DIR)/n$(n)-$(t).log))
bench_count = $(firstword $(subst -, ,$(1)))
bench_run = $(word 2,$(subst -, ,$(1)))

# The sine constant of orientation 1 at N = 10 one step off (603 for 602). No run at the default
# count can see it; the workload run at N = 10 and the steering unit bench must.
STEER_FAULT_SED = /function automatic int steer_sin/,/endfunction/{/^ *10: case (k)/,/endcase/s/^\( *1: return\) 602;/\1 603;/}
STEER_FAULT_PKG = $(GWE_BUILD)/steer_fault/gwe_arith_pkg.sv

# With BENCH_FAULT set the list takes the steering package with that fault.
$(BENCH_DIR)/files.f: $(SYNTH_DIR)/files.f design.json $(if $(BENCH_FAULT),$(STEER_FAULT_PKG)) FORCE
	@mkdir -p $(@D)
	@{ sed '$(if $(BENCH_FAULT),s#^rtl/gwe_arith_pkg.sv$$#$(STEER_FAULT_PKG)#)' $<; \
		printf '%s\n' $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.sv; \
		python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'; } > $@

# $*: <count>-<run>. The log keeps its name only with BENCH PASS.
$(BENCH_DIR)/n%.log: $(BENCH_DIR)/files.f FORCE
	@printf '%s\n' +define+GWE_ORIENTATIONS=$(call bench_count,$*) +test=$(call bench_run,$*) > $(@:.log=.f)
	@$(call simulate,$(@:.log=.f) $<,gwe_tb,$(@:.log=.out)); status=$$?; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(@:.log=.out); then mv $(@:.log=.out) $@; \
		else echo "N=$(call bench_count,$*) $(call bench_run,$*): exit $$status"; \
			grep -m1 '^BENCH FAIL' $(@:.log=.out); exit 1; fi

bench-counts: $(BENCH_DIR)/files.f
	@[ $(words $(BENCH_RUNS)) -gt 0 ] || { echo "FAIL: no bench runs read from design.json"; exit 1; }
	@rm -f $(BENCH_LOGS)
	@$(MAKE) --no-print-directory -k -j $(NUM_CORES) $(BENCH_LOGS); status=$$?; \
		for n in $(BENCH_COUNTS); do \
			printf 'N=%-3s' $$n; for t in $(BENCH_RUNS); do \
				if [ -f $(BENCH_DIR)/n$$n-$$t.log ]; then printf ' %s' $$t; else printf ' %s:FAIL' $$t; fi; \
			done; echo; done; \
		passed=$$(ls $(BENCH_LOGS) 2>/dev/null | wc -l); \
		echo "bench runs at orientation counts $(BENCH_COUNTS): $$passed of $(words $(BENCH_LOGS)) passed"; \
		[ $$status -eq 0 ] && [ $$passed -eq $(words $(BENCH_LOGS)) ]

$(STEER_FAULT_PKG): rtl/gwe_arith_pkg.sv FORCE
	@mkdir -p $(@D)
	sed '$(STEER_FAULT_SED)' $< > $@
	@[ "$$(diff $< $@ | grep -c '^[<>]')" -eq 2 ] || { echo "the broken copy does not differ in one line"; exit 1; }

bench-counts-fails: $(STEER_FAULT_PKG)
	@mkdir -p $(BENCH_DIR)/broken
	! $(MAKE) --no-print-directory BENCH_DIR=$(BENCH_DIR)/broken BENCH_FAULT=1 BENCH_COUNTS=10 BENCH_RUNS=workload \
		bench-counts > $(BENCH_DIR)/broken/counts.log 2>&1
	grep -m1 '^BENCH FAIL: frame 0 differs from the model, first: display' $(BENCH_DIR)/broken/counts.log
	grep '^N=10  workload:FAIL$$' $(BENCH_DIR)/broken/counts.log
	grep '^bench runs at orientation counts 10: 0 of 1 passed$$' $(BENCH_DIR)/broken/counts.log

# UNIT BENCHES
# Each unit bench on the RTL must end without an error and print its pass line.
UNIT_BENCH_DIR = $(GWE_BUILD)/unit_benches
UNIT_BENCHES = arith back front input model regs tracker
UNIT_LOGS = $(UNIT_BENCHES:%=$(UNIT_BENCH_DIR)/%.log)
UNIT_PASS_arith   = ^PASS$$
UNIT_PASS_back    = ^gwe_back_tb: PASS$$
UNIT_PASS_front   = ^PASS$$
UNIT_PASS_input   = ^BENCH PASS$$
UNIT_PASS_model   = ^gwe_model_tb: PASS
UNIT_PASS_regs    = ^BENCH PASS$$
UNIT_PASS_tracker = ^tracker: [0-9]* checks, 0 errors

$(UNIT_BENCH_DIR)/files.f: $(SYNTH_DIR)/files.f $(if $(BENCH_FAULT),$(STEER_FAULT_PKG)) FORCE
	@mkdir -p $(@D)
	@{ sed '$(if $(BENCH_FAULT),s#^rtl/gwe_arith_pkg.sv$$#$(STEER_FAULT_PKG)#)' $<; \
		printf '%s\n' $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.sv model/gwe_model_pkg.sv; } > $@

$(UNIT_BENCH_DIR)/%.log: $(UNIT_BENCH_DIR)/files.f tests/unit/gwe_%_tb.sv FORCE
	@printf '%s\n' tests/unit/gwe_$*_tb.sv > $(@:.log=.f)
	@$(call simulate,$< $(@:.log=.f),gwe_$*_tb,$(@:.log=.out)); status=$$?; \
		if [ $$status -eq 0 ] && grep -q '$(UNIT_PASS_$*)' $(@:.log=.out); then \
			mv $(@:.log=.out) $@; echo "$*: $$(grep -m1 '$(UNIT_PASS_$*)' $@)"; \
		else echo "$*: FAIL, exit $$status"; tail -3 $(@:.log=.out); exit 1; fi

units: $(UNIT_BENCH_DIR)/files.f
	@rm -f $(UNIT_LOGS)
	@$(MAKE) --no-print-directory -k -j $(NUM_CORES) $(UNIT_LOGS)

# The steering unit bench must fail on the same fault.
units-fails: $(STEER_FAULT_PKG)
	@mkdir -p $(UNIT_BENCH_DIR)/broken
	! $(MAKE) --no-print-directory UNIT_BENCH_DIR=$(UNIT_BENCH_DIR)/broken BENCH_FAULT=1 UNIT_BENCHES=arith \
		units > $(UNIT_BENCH_DIR)/broken/units.log 2>&1
	grep -m1 'FAIL: [0-9]* mismatches' $(UNIT_BENCH_DIR)/broken/units.log
	grep '^arith: FAIL, exit 1$$' $(UNIT_BENCH_DIR)/broken/units.log

# RELEASED NETLISTS
# The five released configurations must synthesize, byte for byte, to their netlists of the release
# whose hashes are committed (the I/O ECO is laid out from the base's netlist). Clock gating is a
# branch of synthesis that only the low-power revision takes, and that revision must have more clock
# gates than the RTL's own 72.
RELEASE = 1.5
RELEASED_NETLISTS = runs/release-$(RELEASE).netlists.sha256
RELEASED_CONFIGS = gwe gwe_eco gwe_130 gwe_compact gwe_lp
NETLIST_OF_gwe = gwe
NETLIST_OF_gwe_eco = gwe
NETLIST_OF_gwe_130 = gwe_130
NETLIST_OF_gwe_compact = gwe_compact
RTL_CLOCK_GATES = 72

# $(1): file of hashes, $(2): build folder, $(3): report
define check_netlists
	status=0; for config in $(RELEASED_CONFIGS); do \
		case $$config in gwe|gwe_eco) folder=gwe;; *) folder=$$config;; esac; \
		want=$$(awk -v c=$$config '$$2 == c {print $$1}' $(1)); \
		have=$$(sha256sum < $(2)/$$folder/synth/gwe.v | cut -d ' ' -f 1); \
		if [ -z "$$want" ]; then echo "FAIL: $(1) has no hash for $$config"; status=1; \
		elif [ "$$want" = "$$have" ]; then echo "$$config: synthesized netlist equal to release $(RELEASE) ($$have)"; \
		else echo "FAIL: $$config: synthesized netlist $$have, release $(RELEASE) $$want"; status=1; fi; \
	done; \
	gates=$$(grep -c '^ *sg13g2_slgcp_1 ' $(2)/gwe_lp/synth/gwe.v); \
	if [ "$$gates" -gt $(RTL_CLOCK_GATES) ]; then echo "gwe_lp: $$gates clock gates, $(RTL_CLOCK_GATES) of them the RTL's"; \
	else echo "FAIL: gwe_lp has $$gates clock gates, not more than the RTL's $(RTL_CLOCK_GATES)"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "SYNTH CHECK PASS"; else echo "SYNTH CHECK FAIL"; fi; exit $$status
endef

.PHONY: synth-all synth-check synth-check-fails netlist-hashes
synth-all:
	$(MAKE) --no-print-directory REVISION=base synth
	$(MAKE) --no-print-directory REVISION=gwe_130 synth
	$(MAKE) --no-print-directory REVISION=gwe_compact synth
	$(MAKE) --no-print-directory REVISION=gwe_lp synth

synth-check: synth-all
	@mkdir -p $(BUILD)/synth_check
	@( $(call check_netlists,$(RELEASED_NETLISTS),$(BUILD)) ) > $(BUILD)/synth_check/report.txt; \
		status=$$?; cat $(BUILD)/synth_check/report.txt; exit $$status

# The check must fail on a hash file in which the compact derivative's hash is another's, and on a
# build folder in which the low-power revision's netlist is the derivative's.
synth-check-fails: synth-all
	@mkdir -p $(BUILD)/synth_check/broken/gwe_lp/synth
	awk '$$2 == "gwe_compact" {$$1 = "0" substr($$1, 2)} {print}' $(RELEASED_NETLISTS) > $(BUILD)/synth_check/broken.sha256
	@! cmp -s $(RELEASED_NETLISTS) $(BUILD)/synth_check/broken.sha256 || { echo "the broken copy is unchanged"; exit 1; }
	! ( $(call check_netlists,$(BUILD)/synth_check/broken.sha256,$(BUILD)) ) > $(BUILD)/synth_check/broken_hash.txt
	grep '^FAIL: gwe_compact: synthesized netlist' $(BUILD)/synth_check/broken_hash.txt
	for folder in gwe gwe_130 gwe_compact; do mkdir -p $(BUILD)/synth_check/broken/$$folder/synth; \
		ln -sf $(abspath $(BUILD))/$$folder/synth/gwe.v $(BUILD)/synth_check/broken/$$folder/synth/gwe.v; done
	cp $(BUILD)/gwe_compact/synth/gwe.v $(BUILD)/synth_check/broken/gwe_lp/synth/gwe.v
	! ( $(call check_netlists,$(RELEASED_NETLISTS),$(BUILD)/synth_check/broken) ) > $(BUILD)/synth_check/broken_gates.txt
	grep '^FAIL: gwe_lp has 72 clock gates' $(BUILD)/synth_check/broken_gates.txt

# The hashes are written once, from the build folder of the run named by HASH_RUN.
RELEASE_BUILD ?= $(BUILD)
HASH_RUN ?= release-$(RELEASE)
netlist-hashes:
	@{ echo "# Generated by 'make netlist-hashes' from the build folder of the run $(HASH_RUN):"; \
	  echo "# sha256 of each released configuration's synthesized netlist. The I/O ECO is laid out from the"; \
	  echo "# base's netlist. 'make synth-check' compares fresh netlists with these."; \
	  for config in $(RELEASED_CONFIGS); do \
		case $$config in gwe|gwe_eco) folder=gwe;; *) folder=$$config;; esac; \
		echo "$$(sha256sum < $(RELEASE_BUILD)/$$folder/synth/gwe.v | cut -d ' ' -f 1) $$config"; \
	  done; } > $(RELEASED_NETLISTS).new
	mv $(RELEASED_NETLISTS).new $(RELEASED_NETLISTS)
	cat $(RELEASED_NETLISTS)

# RELEASED LAYOUTS
# The five released configurations must also route byte for byte to their committed DEF hashes.
# The check reads the routed DEFs that the build folder holds.
RELEASED_LAYOUTS = runs/release-$(RELEASE).layouts.sha256

# $(1): file of hashes, $(2): build folder
define check_layouts
	status=0; for config in $(RELEASED_CONFIGS); do \
		want=$$(awk -v c=$$config '$$2 == c {print $$1}' $(1)); \
		if [ ! -f $(2)/$$config/final.def ]; then echo "FAIL: $$config: no routed DEF in $(2)/$$config"; status=1; continue; fi; \
		have=$$(sha256sum < $(2)/$$config/final.def | cut -d ' ' -f 1); \
		if [ -z "$$want" ]; then echo "FAIL: $(1) has no hash for $$config"; status=1; \
		elif [ "$$want" = "$$have" ]; then echo "$$config: routed DEF equal to release $(RELEASE) ($$have)"; \
		else echo "FAIL: $$config: routed DEF $$have, release $(RELEASE) $$want"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "LAYOUT CHECK PASS"; else echo "LAYOUT CHECK FAIL"; fi; exit $$status
endef

.PHONY: layout-check layout-check-fails layout-hashes
layout-check: $(ROUTED_DEF) $(ECO_DEF) $(BUILD)/gwe_130/final.def $(COMPACT_BUILD)/final.def $(BUILD)/gwe_lp/final.def
	@mkdir -p $(BUILD)/synth_check
	@( $(call check_layouts,$(RELEASED_LAYOUTS),$(BUILD)) ) > $(BUILD)/synth_check/layouts.txt; \
		status=$$?; cat $(BUILD)/synth_check/layouts.txt; exit $$status

# The check must fail on a hash file in which the grade's hash is another's.
layout-check-fails:
	@mkdir -p $(BUILD)/synth_check
	awk '$$2 == "gwe_130" {$$1 = "0" substr($$1, 2)} {print}' $(RELEASED_LAYOUTS) > $(BUILD)/synth_check/broken_layouts.sha256
	@! cmp -s $(RELEASED_LAYOUTS) $(BUILD)/synth_check/broken_layouts.sha256 || { echo "the broken copy is unchanged"; exit 1; }
	! ( $(call check_layouts,$(BUILD)/synth_check/broken_layouts.sha256,$(BUILD)) ) > $(BUILD)/synth_check/broken_layouts.txt
	grep '^FAIL: gwe_130: routed DEF' $(BUILD)/synth_check/broken_layouts.txt

layout-hashes:
	@{ echo "# Generated by 'make layout-hashes' from the build folder of the run $(HASH_RUN):"; \
	  echo "# sha256 of each released configuration's routed DEF. 'make layout-check' compares fresh layouts"; \
	  echo "# with these."; \
	  for config in $(RELEASED_CONFIGS); do \
		echo "$$(sha256sum < $(RELEASE_BUILD)/$$config/final.def | cut -d ' ' -f 1) $$config"; \
	done; } > $(RELEASED_LAYOUTS).new
	mv $(RELEASED_LAYOUTS).new $(RELEASED_LAYOUTS)
	cat $(RELEASED_LAYOUTS)

# SUPPLY FEED POINTS
# The ends of the TopMetal2 straps at the die's edges, where the chip joins them, for the IR drop
# check. The file is committed, so that the sign-off configuration reads without a layout.
.PHONY: power-sources
# The compact derivative has straps of its own, and its own feed points; the low-power revision has
# the derivative's grid, and a file of its own.
POWER_SOURCES = signoff/$(if $(filter gwe_compact gwe_lp,$(REVISION)),$(REVISION)_sources.toml,gwe_sources.toml)

power-sources: $(ROUTED_DEF)
	SOURCES_DEF=$(ROUTED_DEF) SOURCES_TOML=$(POWER_SOURCES) \
		$(DEF_CHECKER) -no_init -exit scripts/power_sources.tcl > $(GWE_BUILD)/power_sources.log 2>&1; \
		status=$$?; tail -3 $(GWE_BUILD)/power_sources.log; exit $$status

# SPEED GRADE
# The grade builds with REVISION=gwe_130 in build/gwe_130. Its own checks are those of the base, run
# on its routed layout, with the floorplan check in the grade's mode and the routed netlist proved
# equal to the RTL.
GRADE_MAKE = $(MAKE) --no-print-directory REVISION=gwe_130
GRADE_BUILD = $(BUILD)/gwe_130
GRADE_GDS = $(GRADE_BUILD)/final.gds
GRADE_DEF = $(GRADE_BUILD)/final.def

.PHONY: grade-place grade-gds grade-own-checks grade-power-sources grade-power-sources-fails
grade-place:
	$(GRADE_MAKE) place

grade-gds:
	$(GRADE_MAKE) gds

# The base's make hands the grade's layout to the grade's own make, whose rules build it. The
# grade's make is called for the GDS and the routed DEF every time, and finds them up to date where
# nothing changed; a DEF left from an earlier layout is otherwise taken as it is.
ifeq ($(REVISION),base)
$(GRADE_GDS): FORCE
	$(GRADE_MAKE) gds

$(GRADE_BUILD)/final.def $(GRADE_BUILD)/final.spef $(GRADE_BUILD)/final.v: FORCE
	$(GRADE_MAKE) route
endif

# The grade has the base's grid, so it reads the base's feed points; the rule fails if the grade's
# own strap ends differ from the committed ones.
grade-power-sources: $(GRADE_GDS)
	$(GRADE_MAKE) route
	SOURCES_DEF=$(GRADE_BUILD)/final.def SOURCES_TOML=$(GRADE_BUILD)/power_sources.toml \
		$(DEF_CHECKER) -no_init -exit scripts/power_sources.tcl > $(GRADE_BUILD)/power_sources.log 2>&1; \
		status=$$?; tail -1 $(GRADE_BUILD)/power_sources.log; exit $$status
	cmp signoff/gwe_sources.toml $(GRADE_BUILD)/power_sources.toml
	@echo "the grade's feed points are the committed ones"

grade-power-sources-fails: grade-power-sources
	sed '0,/12.08, 1466.34/s//12.08, 1466.8/' $(GRADE_BUILD)/power_sources.toml > $(GRADE_BUILD)/power_sources_moved.toml
	! cmp -s $(GRADE_BUILD)/power_sources.toml $(GRADE_BUILD)/power_sources_moved.toml || { echo "the moved copy is unchanged"; exit 1; }
	! cmp signoff/gwe_sources.toml $(GRADE_BUILD)/power_sources_moved.toml

# The floorplan check in the grade's mode holds every pin where the I/O ECO revision's pin order
# puts it, and reads the grade's period and budgets from the constraints (CHECK_REVISION=gwe_130).
.PHONY: grade-check grade-check-fails
grade-check: $(GRADE_DEF)
	CHECK_DEF=$(GRADE_DEF) CHECK_REVISION=gwe_130 GWE_REVISION=gwe_130 \
		$(DEF_CHECKER) -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl 2>&1 | tee $(GRADE_BUILD)/check_floorplan.log
	@grep -q '^FLOORPLAN CHECK PASS' $(GRADE_BUILD)/check_floorplan.log

# The check must fail on the base layout, whose pins stand elsewhere, and on the grade layout read
# with the I/O ECO's constraints, whose period is the base's.
grade-check-fails: $(BASE_DEF) $(GRADE_DEF)
	! CHECK_DEF=$(BASE_DEF) CHECK_REVISION=gwe_130 GWE_REVISION=gwe_130 \
		$(DEF_CHECKER) -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl > $(GRADE_BUILD)/check_base.log 2>&1
	grep -E '^FAIL: pin(s| positions):' $(GRADE_BUILD)/check_base.log | cut -c 1-240
	grep -q '^FAIL: pin positions' $(GRADE_BUILD)/check_base.log
	! CHECK_DEF=$(GRADE_DEF) CHECK_REVISION=gwe_130 GWE_REVISION=eco \
		$(DEF_CHECKER) -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl > $(GRADE_BUILD)/check_eco_sdc.log 2>&1
	grep '^FAIL: clock period' $(GRADE_BUILD)/check_eco_sdc.log

grade-own-checks: $(GRADE_GDS)
	$(GRADE_MAKE) clock-report grade-check xcheck
	$(GRADE_MAKE) scan-sim SCAN_NETLIST=$(GRADE_BUILD)/final.v
	$(GRADE_MAKE) equiv EQUIV_NETLIST=$(GRADE_BUILD)/final.v EQUIV_DIR=$(GRADE_BUILD)/equiv_routed
	$(MAKE) grade-power-sources

# COMPACT DERIVATIVE
# The derivative builds with REVISION=gwe_compact in build/gwe_compact, in an outline of its own. Its
# own checks are the grade's, with the floorplan check in the derivative's mode, its own feed points
# and the utilization of its placed and routed layouts.
COMPACT_MAKE = $(MAKE) --no-print-directory REVISION=gwe_compact
COMPACT_GDS = $(COMPACT_BUILD)/final.gds
COMPACT_DEF = $(COMPACT_BUILD)/final.def

.PHONY: compact-place compact-gds compact-check compact-check-fails compact-own-checks
compact-place:
	$(COMPACT_MAKE) place

compact-gds:
	$(COMPACT_MAKE) gds

ifeq ($(REVISION),base)
$(COMPACT_GDS): FORCE
	$(COMPACT_MAKE) gds

$(COMPACT_BUILD)/final.def $(COMPACT_BUILD)/final.spef $(COMPACT_BUILD)/final.v: FORCE
	$(COMPACT_MAKE) route
endif

# The floorplan check in the derivative's mode holds its outline and keep-out, every pin where
# doc/pins_compact.csv puts it, and the derivative's period and budgets (CHECK_REVISION=gwe_compact).
compact-check: $(COMPACT_DEF)
	CHECK_DEF=$(COMPACT_DEF) CHECK_REVISION=gwe_compact GWE_REVISION=gwe_compact \
		$(DEF_CHECKER) -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl 2>&1 | tee $(COMPACT_BUILD)/check_floorplan.log
	@grep -q '^FLOORPLAN CHECK PASS' $(COMPACT_BUILD)/check_floorplan.log

# The check must fail on the base layout, whose outline, keep-out and pins stand elsewhere.
compact-check-fails: $(BASE_DEF) $(COMPACT_DEF)
	! CHECK_DEF=$(BASE_DEF) CHECK_REVISION=gwe_compact GWE_REVISION=gwe_compact \
		$(DEF_CHECKER) -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl > $(COMPACT_BUILD)/check_base.log 2>&1
	grep -E '^FAIL: (die|core|keep-out|pins|pin positions)' $(COMPACT_BUILD)/check_base.log | cut -c 1-240
	grep -q '^FAIL: die is' $(COMPACT_BUILD)/check_base.log
	grep -q '^FAIL: keep-out at' $(COMPACT_BUILD)/check_base.log
	grep -q '^FAIL: pin positions' $(COMPACT_BUILD)/check_base.log

compact-own-checks: $(COMPACT_GDS)
	$(COMPACT_MAKE) clock-report xcheck utilization power-sources-check
	$(MAKE) compact-check
	$(COMPACT_MAKE) scan-sim SCAN_NETLIST=$(COMPACT_BUILD)/final.v
	$(COMPACT_MAKE) equiv EQUIV_NETLIST=$(COMPACT_BUILD)/final.v EQUIV_DIR=$(COMPACT_BUILD)/equiv_routed

# LOW-POWER REVISION
# The revision builds with REVISION=gwe_lp in build/gwe_lp: the RTL synthesized with clock gates
# inferred from register enables, laid out in the compact derivative's outline with its pins, budgets
# and grid. Its own checks are the derivative's, with the floorplan check in the revision's mode, the
# clock gates' test enables, and the mean register arrival held to the derivative's in the clock
# report.
LP_MAKE = $(MAKE) --no-print-directory REVISION=gwe_lp
LP_BUILD = $(BUILD)/gwe_lp
LP_GDS = $(LP_BUILD)/final.gds
LP_DEF = $(LP_BUILD)/final.def

.PHONY: lp-place lp-gds lp-check lp-check-fails lp-own-checks lp-clock-report
lp-place:
	$(LP_MAKE) place

lp-gds:
	$(LP_MAKE) gds

ifeq ($(REVISION),base)
$(LP_GDS): FORCE
	$(LP_MAKE) gds

$(LP_BUILD)/final.def $(LP_BUILD)/final.spef $(LP_BUILD)/final.v: FORCE
	$(LP_MAKE) route
endif

# The floorplan check in the revision's mode holds the derivative's outline, keep-out, pins, period
# and budgets (CHECK_REVISION=gwe_lp).
lp-check: $(LP_DEF)
	CHECK_DEF=$(LP_DEF) CHECK_REVISION=gwe_lp GWE_REVISION=gwe_lp \
		$(DEF_CHECKER) -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl 2>&1 | tee $(LP_BUILD)/check_floorplan.log
	@grep -q '^FLOORPLAN CHECK PASS' $(LP_BUILD)/check_floorplan.log

# The check must fail on the base layout, whose outline, keep-out and pins stand elsewhere.
lp-check-fails: $(BASE_DEF) $(LP_DEF)
	! CHECK_DEF=$(BASE_DEF) CHECK_REVISION=gwe_lp GWE_REVISION=gwe_lp \
		$(DEF_CHECKER) -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl > $(LP_BUILD)/check_base.log 2>&1
	grep -q '^FAIL: die is' $(LP_BUILD)/check_base.log
	grep -q '^FAIL: pin positions' $(LP_BUILD)/check_base.log

# The revision's mean register arrival is held to the compact derivative's of the same build, each
# read by the clock report with the same extraction: the sign-off runs' own at each corner, where
# LP_SIGNOFF names the revision's run (the release run by default) and LP_REFERENCE_SIGNOFF the
# derivative's, else the flow's.
LP_SIGNOFF ?= $(BUILD)/signoff/gwe_lp-release
LP_REFERENCE_SIGNOFF ?= $(BUILD)/signoff/gwe_compact-release
LP_ARRIVAL_SIGNOFF = $(if $(wildcard $(LP_SIGNOFF)),$(LP_REFERENCE_SIGNOFF))
LP_ARRIVAL_WIRES = $(if $(LP_ARRIVAL_SIGNOFF),wires extracted by the sign-off run,wires extracted$$)
arrival_of = awk '/^Mean register arrival/ {on = 1; next} on && ($$1 == "slow" || $$1 == "fast") {printf "%s %s ", $$1, $$2}'

# $(1): log of the derivative's clock report
define compact_arrival
	CLOCK_DEF=$(COMPACT_DEF) CLOCK_SPEF=$(COMPACT_BUILD)/final.spef CLOCK_SDC=$(FUNC_SDC) CLOCK_REVISION=gwe_compact \
	GWE_REVISION=gwe_compact CLOCK_SIGNOFF=$(LP_ARRIVAL_SIGNOFF) \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl > $(1) 2>&1 || { tail -5 $(1); exit 1; }
	grep -q '$(LP_ARRIVAL_WIRES)' $(1)
endef

lp-clock-report: $(LP_DEF) $(COMPACT_DEF)
	$(call compact_arrival,$(LP_BUILD)/compact_clock_report.log)
	reference="$$($(arrival_of) $(LP_BUILD)/compact_clock_report.log)"; echo "compact derivative: $$reference"; \
	CLOCK_REFERENCE="$$reference" CLOCK_DEF=$(LP_DEF) CLOCK_SPEF=$(LP_BUILD)/final.spef CLOCK_SDC=$(FUNC_SDC) \
	CLOCK_REVISION=gwe_lp GWE_REVISION=gwe_lp CLOCK_SIGNOFF=$(wildcard $(LP_SIGNOFF)) \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl > $(LP_BUILD)/clock_report.log 2>&1; \
		status=$$?; sed -n '/^Clock latency/,$$p' $(LP_BUILD)/clock_report.log; \
		grep -q '$(LP_ARRIVAL_WIRES)' $(LP_BUILD)/clock_report.log || status=1; exit $$status

# The check must fail against a reference 0.1 ns away from the derivative's measured arrival, and
# without a reference.
.PHONY: lp-clock-report-fails
lp-clock-report-fails: $(LP_DEF) $(COMPACT_DEF)
	$(call compact_arrival,$(LP_BUILD)/compact_clock_report.log)
	reference="$$($(arrival_of) $(LP_BUILD)/compact_clock_report.log | awk '{printf "%s %.3f %s %.3f", $$1, $$2 - 0.1, $$3, $$4 - 0.1}')"; \
	echo "shifted reference: $$reference"; \
	! CLOCK_REFERENCE="$$reference" CLOCK_DEF=$(LP_DEF) CLOCK_SPEF=$(LP_BUILD)/final.spef CLOCK_SDC=$(FUNC_SDC) \
	CLOCK_REVISION=gwe_lp GWE_REVISION=gwe_lp CLOCK_SIGNOFF=$(wildcard $(LP_SIGNOFF)) \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl > $(LP_BUILD)/clock_report_shifted.log 2>&1
	grep '^FAIL: slow: mean register arrival' $(LP_BUILD)/clock_report_shifted.log
	grep '^FAIL: fast: mean register arrival' $(LP_BUILD)/clock_report_shifted.log
	! CLOCK_DEF=$(LP_DEF) CLOCK_SPEF=$(LP_BUILD)/final.spef CLOCK_SDC=$(FUNC_SDC) CLOCK_REVISION=gwe_lp GWE_REVISION=gwe_lp \
	CLOCK_SIGNOFF=$(wildcard $(LP_SIGNOFF)) \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl > $(LP_BUILD)/clock_report_unreferenced.log 2>&1
	grep '^FAIL: CLOCK_REFERENCE does not give' $(LP_BUILD)/clock_report_unreferenced.log

lp-own-checks: $(LP_GDS)
	$(LP_MAKE) xcheck utilization power-sources-check scan-gates
	$(MAKE) lp-check
	$(LP_MAKE) scan-sim SCAN_NETLIST=$(LP_BUILD)/final.v
	$(LP_MAKE) equiv EQUIV_NETLIST=$(LP_BUILD)/final.v EQUIV_DIR=$(LP_BUILD)/equiv_routed
	$(LP_MAKE) equiv EQUIV_NETLIST=$(LP_BUILD)/synth/gwe.v EQUIV_DIR=$(LP_BUILD)/equiv_synth

# Power of the revision by group, by unit and by register class against the compact derivative's,
# from the instance power of each one's sign-off run (the release runs by default).
LP_POWER_RUN ?= $(BUILD)/signoff/gwe_lp-release
COMPACT_POWER_RUN ?= $(BUILD)/signoff/gwe_compact-release
power_breakdown = python3 scripts/power_breakdown.py --instances $(1) --netlist $(LP_BUILD)/final.v \
	--units $(UNIT_DIR)/lp.csv --label gwe_lp --reference-label gwe_compact \
	--reference $(COMPACT_POWER_RUN)/power/instances.tsv $(COMPACT_BUILD)/final.v $(UNIT_DIR)/compact.csv

.PHONY: lp-power-report lp-power-report-fails
lp-power-report: $(UNIT_DIR)/lp.csv $(UNIT_DIR)/compact.csv scripts/power_breakdown.py
	$(call power_breakdown,$(LP_POWER_RUN)/power/instances.tsv) > $(LP_BUILD)/power_breakdown.txt; \
		status=$$?; cat $(LP_BUILD)/power_breakdown.txt; exit $$status

# The breakdown must fail on a copy of the instance power with one instance that the netlist lacks.
lp-power-report-fails: $(UNIT_DIR)/lp.csv $(UNIT_DIR)/compact.csv scripts/power_breakdown.py
	awk -F'\t' -v OFS='\t' 'NR == 2 {$$1 = "spare_instance"} {print}' $(LP_POWER_RUN)/power/instances.tsv \
		> $(LP_BUILD)/broken_instances.tsv
	! $(call power_breakdown,$(LP_BUILD)/broken_instances.tsv) > $(LP_BUILD)/power_breakdown_broken.txt
	grep '^FAIL: spare_instance' $(LP_BUILD)/power_breakdown_broken.txt
	grep '^POWER BREAKDOWN FAIL' $(LP_BUILD)/power_breakdown_broken.txt

# The routed revision with its cells coloured by unit and its clock gates marked.
$(UNIT_DIR)/lp.csv: $(LP_BUILD)/final.v scripts/unit_cells.py scripts/unit_prefixes.tsv
	@mkdir -p $(@D)
	$(call unit_cells,$<,$(basename $@)) > $(basename $@).log || { cat $(basename $@).log; exit 1; }

.PHONY: lp-picture
lp-picture: $(LP_DEF) $(UNIT_DIR)/lp.csv
	$(call unit_picture,$(LP_DEF),$(UNIT_DIR)/lp.csv,doc/images/gwe_lp_routed.png) \
		--title "GWE low-power revision, routed" --mark-cells '^clockgate|.*gate\.u_cell$$' --mark-label "clock gates"

# UTILIZATION
# Cell and macro area over the core less the keep-out, of the placed and the routed layout, fill
# cells left out.
UTILIZATION_LEF = $(PICTURE_LEF)
UTILIZATION_FILL = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
utilization_of = python3 scripts/utilization.py $(1) --label $(2) --lef $(UTILIZATION_LEF) --fill $(UTILIZATION_FILL)

.PHONY: utilization utilization-fails
utilization: $(PLACED_DEF) $(ROUTED_DEF) scripts/utilization.py
	status=0; \
	$(call utilization_of,$(PLACED_DEF),placed) > $(GWE_BUILD)/utilization.txt || status=1; \
	$(call utilization_of,$(ROUTED_DEF),routed) >> $(GWE_BUILD)/utilization.txt || status=1; \
	cat $(GWE_BUILD)/utilization.txt; exit $$status

# The script must fail on a copy of the placed layout in which one cell has a master that no LEF
# holds.
utilization-fails: $(PLACED_DEF) scripts/utilization.py
	awk '!done && /^ *- [^ ]+ sg13g2_[a-z0-9_]+ / {sub(/ sg13g2_[a-z0-9_]+ /, " sg13g2_spare_cell "); done = 1} {print}' \
		$(PLACED_DEF) > $(GWE_BUILD)/broken_utilization.def
	@! cmp -s $(PLACED_DEF) $(GWE_BUILD)/broken_utilization.def || { echo "the broken copy is unchanged"; exit 1; }
	! $(call utilization_of,$(GWE_BUILD)/broken_utilization.def,broken) > $(GWE_BUILD)/utilization_broken.txt
	grep '^FAIL: no size for sg13g2_spare_cell' $(GWE_BUILD)/utilization_broken.txt
	grep '^UTILIZATION FAIL' $(GWE_BUILD)/utilization_broken.txt

# FEED POINTS
# The strap ends of the routed layout must be the committed feed points that sign-off reads.
.PHONY: power-sources-check power-sources-check-fails
power-sources-check: $(ROUTED_DEF)
	SOURCES_DEF=$(ROUTED_DEF) SOURCES_TOML=$(GWE_BUILD)/power_sources.toml \
		$(DEF_CHECKER) -no_init -exit scripts/power_sources.tcl > $(GWE_BUILD)/power_sources.log 2>&1; \
		status=$$?; tail -1 $(GWE_BUILD)/power_sources.log; exit $$status
	cmp $(POWER_SOURCES) $(GWE_BUILD)/power_sources.toml
	@echo "the feed points of $(ROUTED_DEF) are those of $(POWER_SOURCES)"

# The comparison must fail once one feed point is moved by a fraction of a micron.
power-sources-check-fails: power-sources-check
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		moved = re.sub(r"(\"TopMetal2\", [0-9.]+, )([0-9.]+)", lambda m: m.group(1) + "%.2f" % (float(m.group(2)) + 0.46), text, count=1); \
		open(sys.argv[2], "w").write(moved)' $(GWE_BUILD)/power_sources.toml $(GWE_BUILD)/power_sources_moved.toml
	@! cmp -s $(GWE_BUILD)/power_sources.toml $(GWE_BUILD)/power_sources_moved.toml || { echo "the moved copy is unchanged"; exit 1; }
	! cmp $(POWER_SOURCES) $(GWE_BUILD)/power_sources_moved.toml

# SIGN-OFF
# The whole sign-off command on each configuration with the release bars, under which nothing may
# stay open, and the project's own checks of the five routed layouts beside it. The five release
# runs go side by side, the longest first, with 3 workers each and 4 for the low-power revision's,
# whose gate-level simulations are the slowest. The ECO's pending row is then retried by its sdc
# check with the ECO read at the base budgets, which takes minutes. Hold at both clock edges and the
# low-power revision's mean clock arrival are then read on the release runs' own extraction. The
# target fails if any own check or run fails.
.PHONY: signoff signoff-runs own-checks eco-own-checks
# SIGNOFF_FLAGS=--record renews runs/signoff.csv for every configuration.
SIGNOFF_FLAGS ?=
SIGNOFF_RUNS = gwe_compact-release gwe_lp-release gwe_130-release gwe_eco-release gwe-release gwe_eco-retry
SIGNOFF_ARGS_gwe-release = signoff/gwe.toml --release $(SIGNOFF_FLAGS)
SIGNOFF_ARGS_gwe_eco-release = signoff/gwe_eco.toml --release $(SIGNOFF_FLAGS)
SIGNOFF_ARGS_gwe_130-release = signoff/gwe_130.toml --release $(SIGNOFF_FLAGS)
SIGNOFF_ARGS_gwe_compact-release = signoff/gwe_compact.toml --release $(SIGNOFF_FLAGS)
SIGNOFF_ARGS_gwe_lp-release = signoff/gwe_lp.toml --release $(SIGNOFF_FLAGS)
SIGNOFF_ARGS_gwe_eco-retry = signoff/gwe_eco.toml -D revision=base --only sdc
SIGNOFF_WORKERS_gwe-release = 3
SIGNOFF_WORKERS_gwe_eco-release = 3
SIGNOFF_WORKERS_gwe_130-release = 3
SIGNOFF_WORKERS_gwe_compact-release = 3
SIGNOFF_WORKERS_gwe_lp-release = 4
SIGNOFF_WORKERS_gwe_eco-retry = 3
SIGNOFF_PARALLEL = 5

own-checks: $(GDS)
	$(MAKE) clock-report scan-sim xcheck SCAN_NETLIST=$(ROUTED_NETLIST)

eco-own-checks: $(ECO_GDS)
	$(MAKE) eco-check eco-equiv eco-clock-report
	$(MAKE) scan-sim SCAN_NETLIST=$(ECO_NETLIST) SCAN_DIR=$(ECO_BUILD)/scan

# Each run is a target of its own, so that make -j 5 keeps five going and starts the retry as soon
# as one ends. A run that fails leaves its status behind and the others go on. Each run's start and
# end are logged, for the schedule. The retry ends in SIGNOFF PARTIAL: its verdict line says whether
# the sdc check still passes the ECO read at the base budgets, which keeps the pending row open.
$(addprefix signoff-run-,$(SIGNOFF_RUNS)):
	@echo "$(@:signoff-run-%=%) start $$(date -u +%FT%TZ)" >> $(BUILD)/signoff/schedule.txt
	signoff run $(SIGNOFF_ARGS_$(@:signoff-run-%=%)) -j $(SIGNOFF_WORKERS_$(@:signoff-run-%=%)) \
		--out $(BUILD)/signoff/$(@:signoff-run-%=%) > $(BUILD)/signoff/$(@:signoff-run-%=%).log 2>&1; \
		echo $$? > $(BUILD)/signoff/$(@:signoff-run-%=%).status
	@echo "$(@:signoff-run-%=%) end $$(date -u +%FT%TZ)" >> $(BUILD)/signoff/schedule.txt

signoff-runs:
	@mkdir -p $(BUILD)/signoff
	rm -f $(addprefix $(BUILD)/signoff/,$(addsuffix .status,$(SIGNOFF_RUNS))) $(BUILD)/signoff/schedule.txt
	$(MAKE) -j $(SIGNOFF_PARALLEL) $(addprefix signoff-run-,$(SIGNOFF_RUNS))
	@status=0; for run in $(SIGNOFF_RUNS); do \
		printf '%-20s %s\n' $$run "$$(tail -1 $(BUILD)/signoff/$$run.log)"; \
		[ "$$(cat $(BUILD)/signoff/$$run.status 2>/dev/null)" = 0 ] || status=1; \
	done; exit $$status

signoff: $(GDS) $(ECO_GDS) $(GRADE_GDS) $(COMPACT_GDS) $(LP_GDS) power-sources
	@mkdir -p $(BUILD)/signoff
	status=0; \
	$(MAKE) synth-check || status=1; \
	$(MAKE) layout-check || status=1; \
	$(MAKE) signoff-runs > $(BUILD)/signoff/runs.log 2>&1 & runs=$$!; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) grade-own-checks || status=1; \
	$(MAKE) compact-own-checks || status=1; \
	$(MAKE) lp-own-checks || status=1; \
	wait $$runs || status=1; \
	cat $(BUILD)/signoff/runs.log; \
	$(MAKE) hold-edges || status=1; \
	$(MAKE) eco-hold-edges || status=1; \
	$(GRADE_MAKE) hold-edges || status=1; \
	$(COMPACT_MAKE) hold-edges || status=1; \
	$(LP_MAKE) hold-edges || status=1; \
	$(MAKE) lp-clock-report || status=1; \
	exit $$status

# HAND-OFF VIEWS
# Each revision's views are written from its own routed database into build/views/REVISION. The
# I/O ECO's exported layout lies in a build folder of its own, and so does the speed grade's.
# Under REVISION=gwe_130 the base's paths and GWE_REVISION point at the grade, so the views are
# made only by a plain make, which names every revision's folder itself.
VIEWS_TARGETS = views eco-views grade-views compact-views lp-views pin-order eco-pin-order compact-pin-order grade-pins \
	grade-pins-fails compact-pins compact-pins-fails lp-pins lp-pins-fails views-check-fails
.PHONY: $(VIEWS_TARGETS)
ifeq ($(REVISION),base)
VIEWS_DIR = $(BUILD)/views
GRADE_BUILD = $(BUILD)/gwe_130
VIEWS_SDC = $(VIEWS_DIR)/gwe_views_input.sdc
VIEWS_TIMING = timing_func_slow.rpt timing_func_fast.rpt timing_shift_slow.rpt timing_shift_fast.rpt \
	ports_slow.rpt ports_fast.rpt
VIEWS_FILES = gwe.gds gwe.lef gwe.v gwe.spef gwe.sdc gwe_slow.lib gwe_typ.lib gwe_fast.lib gwe_pins.csv \
	$(VIEWS_TIMING) signoff_report.json signoff_summary.txt

# The timing reports read each mode's constraints as sign-off does, and take the parasitics of the
# revision's latest sign-off run where it has left them.
SHIFT_SDC = constraints/gwe_shift.sdc
VIEWS_SIGNOFF_base = $(BUILD)/signoff/gwe-release
VIEWS_SIGNOFF_eco = $(BUILD)/signoff/gwe_eco-release
VIEWS_SIGNOFF_gwe_130 = $(BUILD)/signoff/gwe_130-release
VIEWS_SIGNOFF_gwe_compact = $(BUILD)/signoff/gwe_compact-release
VIEWS_SIGNOFF_gwe_lp = $(BUILD)/signoff/gwe_lp-release
VIEWS_CORNER_slow = slow_1p08V_125C
VIEWS_CORNER_fast = fast_1p32V_m40C
VIEWS_TARGET_base = views
VIEWS_TARGET_eco = eco-views
VIEWS_TARGET_gwe_130 = grade-views
VIEWS_TARGET_gwe_compact = compact-views
VIEWS_TARGET_gwe_lp = lp-views
VIEWS_PINS_TARGET_base = pin-order
VIEWS_PINS_TARGET_eco = eco-pin-order
VIEWS_PINS_TARGET_gwe_130 = grade-views
VIEWS_PINS_TARGET_gwe_compact = compact-pin-order
VIEWS_PINS_TARGET_gwe_lp = lp-views

# The views are written without set_driving_cell, because the model writer would add the clock
# port's driver to every arc.
$(VIEWS_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@ || { echo "set_driving_cell is left in $@"; rm $@; exit 1; }

include tools/views.mk
include tools/grade.mk
include tools/compact.mk
include tools/lp.mk

$(VIEWS_DIR)/base/gwe.gds: $(GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/eco/gwe.gds: $(ECO_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/gwe_130/gwe.gds: $(GRADE_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/gwe_compact/gwe.gds: $(COMPACT_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/gwe_lp/gwe.gds: $(LP_GDS)
	@mkdir -p $(@D)
	cp $< $@

# SIGN-OFF REPORT
# Each bundle carries the report of its revision's latest whole sign-off run, which must be of the
# same routed layout, and a summary of it. The report is copied, because the next run empties its
# folder first. The rule runs every time, so that a missing or stale report always stops the target.
VIEWS_LAYOUT_base = $(ROUTED_DEF)
VIEWS_LAYOUT_eco = $(ECO_DEF)
VIEWS_LAYOUT_gwe_130 = $(GRADE_BUILD)/final.def
VIEWS_LAYOUT_gwe_compact = $(COMPACT_DEF)
VIEWS_LAYOUT_gwe_lp = $(LP_DEF)
VIEWS_RUN_base = signoff
VIEWS_RUN_eco = signoff
VIEWS_RUN_gwe_130 = signoff
VIEWS_RUN_gwe_compact = signoff
VIEWS_RUN_gwe_lp = signoff

$(VIEWS_DIR)/gwe_130/signoff_summary.txt: $(VIEWS_LAYOUT_gwe_130)
$(VIEWS_DIR)/gwe_compact/signoff_summary.txt: $(VIEWS_LAYOUT_gwe_compact)
$(VIEWS_DIR)/gwe_lp/signoff_summary.txt: $(VIEWS_LAYOUT_gwe_lp)

$(VIEWS_DIR)/%/signoff_summary.txt $(VIEWS_DIR)/%/signoff_report.json: scripts/signoff_summary.py \
		$(addprefix $(VIEWS_DIR)/%/,$(filter timing_%,$(VIEWS_TIMING))) FORCE
	python3 scripts/signoff_summary.py --report $(VIEWS_SIGNOFF_$*)/report.json --layout $(VIEWS_LAYOUT_$*) \
		--run "make $(VIEWS_RUN_$*)" --command "make $(VIEWS_TARGET_$*)" --timing $(@D) \
		--copy $(@D)/signoff_report.json --output $(@D)/signoff_summary.txt

views: $(addprefix $(VIEWS_DIR)/base/,$(VIEWS_FILES)) $(VIEWS_DIR)/logs/base_check.log
eco-views: $(addprefix $(VIEWS_DIR)/eco/,$(VIEWS_FILES)) $(VIEWS_DIR)/logs/eco_check.log
grade-views: $(addprefix $(VIEWS_DIR)/gwe_130/,$(VIEWS_FILES)) $(VIEWS_DIR)/logs/gwe_130_check.log \
	$(VIEWS_DIR)/logs/gwe_130_pins.log
compact-views: $(addprefix $(VIEWS_DIR)/gwe_compact/,$(VIEWS_FILES)) $(VIEWS_DIR)/logs/gwe_compact_check.log \
	$(VIEWS_DIR)/logs/gwe_compact_pins.log
# The low-power revision is a drop-in for the compact derivative, so its pins must be exactly those of
# doc/pins_compact.csv.
lp-views: $(addprefix $(VIEWS_DIR)/gwe_lp/,$(VIEWS_FILES)) $(VIEWS_DIR)/logs/gwe_lp_check.log \
	$(VIEWS_DIR)/logs/gwe_lp_pins.log

# The pin order for the top is committed for each revision.
pin-order: $(VIEWS_DIR)/base/gwe_pins.csv
	cp $< doc/pins_base.csv

eco-pin-order: $(VIEWS_DIR)/eco/gwe_pins.csv
	cp $< doc/pins_eco.csv

# The compact derivative's pins are placed by the floorplan's rule for its outline, in the I/O ECO's
# sides and order, and its pin order is then committed as the reference that its views must meet.
compact-pin-order: $(VIEWS_DIR)/gwe_compact/gwe_pins.csv
	cp $< doc/pins_compact.csv

# GRADE AND COMPACT PINS
# The grade takes the I/O ECO's pins, so its pin order must be exactly doc/pins_eco.csv, and the
# compact derivative's exactly doc/pins_compact.csv, the generator's comment line aside.
# $(1): pin order of the layout, $(2): log, $(3): reference, $(4): label
define compare_pins
grep -v '^#' $(3) > $(2).reference && grep -v '^#' $(1) > $(2).layout && \
	if [ $$(wc -l < $(2).reference) -lt 2 ]; then echo "FAIL: $(3) lists no pins" > $(2); false; \
	elif diff $(2).reference $(2).layout > $(2).diff; then \
		echo "$(4) PINS PASS: $$(($$(wc -l < $(2).layout) - 1)) pins as in $(3)" > $(2); \
		rm $(2).reference $(2).layout $(2).diff; \
	else \
		{ echo "FAIL: the pins of $(1) differ from $(3) (< reference, > layout)"; \
		  cat $(2).diff; echo "$(4) PINS FAIL"; } > $(2); false; \
	fi
endef

$(VIEWS_DIR)/logs/gwe_130_pins.log: $(VIEWS_DIR)/gwe_130/gwe_pins.csv doc/pins_eco.csv
	@mkdir -p $(@D)
	@$(call compare_pins,$<,$@.new,doc/pins_eco.csv,GRADE) || { cat $@.new; exit 1; }
	@cat $@.new
	@mv $@.new $@

$(VIEWS_DIR)/logs/gwe_compact_pins.log: $(VIEWS_DIR)/gwe_compact/gwe_pins.csv doc/pins_compact.csv
	@mkdir -p $(@D)
	@$(call compare_pins,$<,$@.new,doc/pins_compact.csv,COMPACT) || { cat $@.new; exit 1; }
	@cat $@.new
	@mv $@.new $@

$(VIEWS_DIR)/logs/gwe_lp_pins.log: $(VIEWS_DIR)/gwe_lp/gwe_pins.csv doc/pins_compact.csv
	@mkdir -p $(@D)
	@$(call compare_pins,$<,$@.new,doc/pins_compact.csv,LOW-POWER) || { cat $@.new; exit 1; }
	@cat $@.new
	@mv $@.new $@

grade-pins: $(VIEWS_DIR)/logs/gwe_130_pins.log
compact-pins: $(VIEWS_DIR)/logs/gwe_compact_pins.log
lp-pins: $(VIEWS_DIR)/logs/gwe_lp_pins.log

# The comparison must fail on a copy of the grade's pin order in which bgi_data[0] lies one pitch
# further north.
grade-pins-fails: $(VIEWS_DIR)/gwe_130/gwe_pins.csv
	@mkdir -p $(VIEWS_DIR)/broken
	awk -F, -v OFS=, '$$1 == "bgi_data[0]" {$$5 = sprintf("%.3f", $$5 + 3.78)} {print}' $< \
		> $(VIEWS_DIR)/broken/gwe_130_pins.csv
	@! cmp -s $< $(VIEWS_DIR)/broken/gwe_130_pins.csv || { echo "the broken copy is unchanged"; exit 1; }
	@! ( $(call compare_pins,$(VIEWS_DIR)/broken/gwe_130_pins.csv,$(VIEWS_DIR)/broken/gwe_130_pins.log,doc/pins_eco.csv,GRADE) )
	grep -F '> bgi_data[0],input,east' $(VIEWS_DIR)/broken/gwe_130_pins.log
	grep '^GRADE PINS FAIL' $(VIEWS_DIR)/broken/gwe_130_pins.log

# The comparison must fail on the base's pin order, whose background pins stand on the north edge.
compact-pins-fails: $(VIEWS_DIR)/base/gwe_pins.csv
	@mkdir -p $(VIEWS_DIR)/broken
	@! ( $(call compare_pins,$<,$(VIEWS_DIR)/broken/gwe_compact_pins.log,doc/pins_compact.csv,COMPACT) )
	grep -F '> bgi_data[0],input,north' $(VIEWS_DIR)/broken/gwe_compact_pins.log
	grep '^COMPACT PINS FAIL' $(VIEWS_DIR)/broken/gwe_compact_pins.log

# The low-power revision's comparison must fail on the base's pin order too.
lp-pins-fails: $(VIEWS_DIR)/base/gwe_pins.csv
	@mkdir -p $(VIEWS_DIR)/broken
	@! ( $(call compare_pins,$<,$(VIEWS_DIR)/broken/gwe_lp_pins.log,doc/pins_compact.csv,LOW-POWER) )
	grep -F '> bgi_data[0],input,north' $(VIEWS_DIR)/broken/gwe_lp_pins.log
	grep '^LOW-POWER PINS FAIL' $(VIEWS_DIR)/broken/gwe_lp_pins.log

else
$(VIEWS_TARGETS):
	@echo "FAIL: the views are made by a plain make, which reads every revision from its own folder;" \
		"with REVISION=$(REVISION) the base's paths point at $(GWE_BUILD)"; exit 1
endif
