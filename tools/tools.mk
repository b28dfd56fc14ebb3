# synthesis, place and route, simulation and equivalence tools

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesis: results folder, threads, then the RTL files
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# equivalence reference of the RTL, without the scan outputs that the netlist rewires
REFERENCE = $(SYNTH_TOOL) ref --top $(DESIGN) --lib $(LIB_SLOW) --lib $(SRAM_LIB) --remove-port scan_out

# one layout stage: the script follows
RUN_LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# testbench and four-state simulation: file list and options follow
SIMULATE = $(SIM_TOOL) sim

# netlist against the RTL: results folder, netlist, threads
EQUIV_CHECK = bash tools/equiv.sh

# scan shift simulation of a gate netlist: file list and plusargs follow.
# flops and latches switch 1 ns after their clock edge and every gate at once,
# so the shifted data never races the clock buffers and gates.
SCAN_SIMULATE = $(SIM_TOOL) sim --top scan_shift_tb --timescale 1ns/1ps -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 \
	--threads 2 --build-threads 2 -f

# four-state simulation from an unknown start: file list and plusargs follow.
# the RTL instantiates clock gate cells, so both runs read the cell models.
# in the netlist run every flop and latch switches 1 ns after its clock edge.
FOUR_STATE_SIMULATE = $(SIMULATE) --top four_state_tb --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	--seed 1 --threads 1 --build-threads 1 -f
FOUR_STATE_NETLIST_SIMULATE = $(SIMULATE) --top four_state_tb --timescale 1ns/1ps -nospecify -DFUNCTIONAL \
	-DUNIT_DELAY=\#1 --seed 1 --threads 1 --build-threads 1 -f
