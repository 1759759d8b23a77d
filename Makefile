NUM_CORES ?= 8
BUILD = build
GWE_BUILD = $(BUILD)/gwe
FUNC_SDC = constraints/gwe_func.sdc
PLACED_DEF = $(GWE_BUILD)/placed.def
PLACED_NETLIST = $(GWE_BUILD)/placed.v
CTS_DEF = $(GWE_BUILD)/cts.def
ROUTED_DEF = $(GWE_BUILD)/final.def
ROUTED_NETLIST = $(GWE_BUILD)/final.v
ROUTED_SPEF = $(GWE_BUILD)/final.spef
GDS = $(GWE_BUILD)/final.gds

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

.PHONY: all ci check check-fails early design picture route-picture clock-report clock-report-fails FORCE
all: place

# CI and clean rebuilds start without build/; it is then a plain folder.
$(shell test -d $(BUILD) || { rm -f $(BUILD); mkdir -p $(BUILD); })

include tools/synth.mk
include tools/pnr.mk
include tools/equiv.mk

# CHECKS
check: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl \
		2>&1 | tee $(GWE_BUILD)/check_floorplan.log
	@grep -q '^FLOORPLAN CHECK PASS' $(GWE_BUILD)/check_floorplan.log

# The check must fail on a copy of the placed design with one macro turned to R180.
check-fails: $(PLACED_DEF)
	sed -E 's/^( *- [^ ]*u_align[^ ]* RM_[^ ]* \+ FIXED \( [0-9]+ [0-9]+ \)) (N|FS) ;/\1 S ;/' $(PLACED_DEF) > $(GWE_BUILD)/broken.def
	@! cmp -s $(PLACED_DEF) $(GWE_BUILD)/broken.def || { echo "the broken copy is unchanged"; exit 1; }
	! CHECK_DEF=$(GWE_BUILD)/broken.def openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl \
		> $(GWE_BUILD)/check_broken.log 2>&1
	grep '^FAIL: macro placement' $(GWE_BUILD)/check_broken.log

early: $(PLACED_DEF)
	signoff run signoff/gwe.toml -j $(NUM_CORES) --early $(PLACED_DEF) --out $(BUILD)/signoff/gwe.early

# The mutants repeat the bench runs many times, so they get every core the machine has.
design:
	signoff run signoff/gwe.toml -j $(shell nproc) --only lock,design,bench,mutants

# LAYOUT PICTURE
picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(GWE_BUILD)/placed.png PICTURE_WIDTH=640 \
		openroad -no_init -exit scripts/layout_picture.tcl > $(GWE_BUILD)/picture.log 2>&1
	@echo "picture in $(GWE_BUILD)/placed.png"

route-picture: $(ROUTED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ROUTED_DEF) PICTURE_PNG=$(GWE_BUILD)/final.png PICTURE_WIDTH=640 \
		openroad -no_init -exit scripts/layout_picture.tcl > $(GWE_BUILD)/route_picture.log 2>&1
	@echo "picture in $(GWE_BUILD)/final.png"

# CLOCK TREE
# Insertion delay and skew at the slow and fast corners, on the extracted routed design.
clock-report: $(ROUTED_DEF)
	CLOCK_DEF=$(ROUTED_DEF) CLOCK_SPEF=$(ROUTED_SPEF) CLOCK_SDC=$(FUNC_SDC) \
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

ci: design place equiv early check check-fails
