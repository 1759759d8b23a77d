# Simulation with poppy, in four states, for the scan shift and reset checks.
POPPY ?= $(shell command -v poppy)
SIM_SEED ?= 1
SIM_OPTIONS = --timescale 1ns/1ps +define+FUNCTIONAL --seed $(SIM_SEED) --threads 1

# The kit's cell models carry only zero delays in their specify blocks, and a netlist runs from
# x with them turned off.
SIM_GATE_OPTIONS = -nospecify

# $(1): option files, $(2): top, $(3): log
simulate = $(POPPY) sim $(SIM_OPTIONS) $(addprefix -f ,$(1)) --top $(2) > $(3) 2>&1
simulate_gates = $(POPPY) sim $(SIM_OPTIONS) $(SIM_GATE_OPTIONS) $(addprefix -f ,$(1)) --top $(2) > $(3) 2>&1
