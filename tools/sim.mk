# ----------------------------------------------------------------------------
# sim.mk : poppy command lines for netlist and RTL simulation
# ----------------------------------------------------------------------------

SIM_EXE     ?= poppy
SIM_THREADS ?= 4

# Four-state run of a netlist with the kit's functional cell models
# $(1) testbench top, $(2) sources and argument files.
# Flops and latches switch one unit (1 ns) after their clock, so that a clock
# edge that reaches some flops through a gate or a buffer cannot race the
# data launched at the same edge.
sim_gates = $(SIM_EXE) sim --top $(1) --threads $(SIM_THREADS) -DFUNCTIONAL -DUNIT_DELAY=\#1 $(2)

# Four-state run of an RTL testbench with the kit's functional cell models
# $(1) testbench top, $(2) sources and plusargs.
# Cells switch with no delay, as in the sign-off's runs of the bench.
sim_rtl = $(SIM_EXE) sim --top $(1) --threads $(SIM_THREADS) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= $(2)
