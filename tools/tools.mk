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
