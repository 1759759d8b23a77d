# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = gwe
export DESIGN_NICKNAME = gwe

GWE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
GWE_ROOT := $(patsubst %/,%,$(dir $(GWE_FLOW)))
export GWE_FLOW
# The speed grade's pins stand where the I/O ECO revision has them.
export GWE_PIN_FILE = $(GWE_ROOT)/doc/pins_eco.csv
# The compact derivative is laid out again in an outline of its own, and the low-power revision in
# the same outline, with the same floorplan.
GWE_COMPACT := $(filter gwe_compact gwe_lp,$(GWE_REVISION))

export VERILOG_FILES = $(sort $(wildcard $(GWE_ROOT)/rtl/*.sv))
export SDC_FILE = $(GWE_ROOT)/constraints/gwe_func.sdc

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# CORNERS
export CORNERS = slow fast

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(GWE_FLOW)/floorplan.tcl
# The compact derivative's pin channels and the share of band A, from the plan.
export GWE_PIN_CHANNEL = 20.0
export GWE_BAND_A_SHARE = 0.527
export MAKE_TRACKS = $(GWE_FLOW)/tracks.tcl
# The outline is frozen. It was derived from the synthesized area at 52% utilization of the core
# less the keep-out, and the compact derivative's at 65%; the plan gives both derivations. The
# floorplan check reads the BASE_ and COMPACT_ values.
BASE_FLOORPLAN_UTILIZATION = 0.52
BASE_DIE_AREA = 0 0 2322.24 1557.36
BASE_CORE_AREA = 10.08 11.34 2312.16 1546.02
COMPACT_FLOORPLAN_UTILIZATION = 0.65
COMPACT_DIE_AREA = 0 0 2084.16 1398.60
COMPACT_CORE_AREA = 10.08 11.34 2074.08 1387.26
export FLOORPLAN_UTILIZATION = $(if $(GWE_COMPACT),$(COMPACT_FLOORPLAN_UTILIZATION),$(BASE_FLOORPLAN_UTILIZATION))
export DIE_AREA = $(if $(GWE_COMPACT),$(COMPACT_DIE_AREA),$(BASE_DIE_AREA))
export CORE_AREA = $(if $(GWE_COMPACT),$(COMPACT_CORE_AREA),$(BASE_CORE_AREA))
export POST_FLOORPLAN_TCL = $(GWE_FLOW)/scan.tcl
export IO_CONSTRAINTS = $(GWE_FLOW)/io.tcl

# POWER GRID
export PDN_TCL = $(GWE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(GWE_FLOW)/pdn_trim.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
# Timing-driven placement starts by removing every buffer, the scan enable tree among them.
export GPL_TIMING_DRIVEN = 0
# The density is the least that fits the cells into the free core (about 0.49 with scan), plus a
# fifth of the rest for repair and the clock tree (about 0.60).
export PLACE_DENSITY_LB_ADDON = 0.20
# The placer swells cells where the global routes fill their tiles, by default up to full. The
# compact derivative's global route must keep every tile at or under the base's 94%, so the placer
# aims at 90% there.
ifneq ($(GWE_COMPACT),)
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
endif
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(GWE_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(GWE_FLOW)/place_repair.tcl
export SCAN_CHAINS = 8

# FINISH
# Decap cells break rule M1.b once routed, so only fill cells are placed.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# CLOCK TREE TO GDS
# These settings stand in a file of their own, keyed into the clock tree stage, so that a change
# there starts the flow again at the tree and not at synthesis.
include $(GWE_FLOW)/route.mk
