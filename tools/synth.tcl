# gatesyn tools/synth.tcl RESULTS_DIR THREADS RTL_FILES..., from the repository root

lassign $argv results_dir threads
set rtl_files [lrange $argv 2 end]
set setup_dir build/setup
set design zomba_srf

source $setup_dir/platform.tcl
source $setup_dir/cells.tcl
file mkdir $results_dir
set_thread_count $threads

# libraries, macros last since the first sets the units
read_liberty -dont_use $DONT_USE_CELLS $LIB_SLOW
read_liberty $SRAM_LIB
read_lef -tech $TECH_LEF
read_lef -library $SC_LEF $SRAM_LEF

# registers keep their names and polarity, and equal or constant ones stay, so that the
# register-by-register checks of sign-off pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_slang -top $design {*}$rtl_files
link_design $design

set_tie_cells -high $TIE_HIGH -low $TIE_LOW
set_port_buffer $PORT_BUFFER
source $RC_FILE

# the wrappers instantiate the gates of the explicit enables, and the other enables get a gate
# of the same cell. its test pin is tied low here, so the scan step must join it to scan_en.
set_clock_gating -cells [lindex $CLOCK_GATE end]

read_sdc -read_dir /opt/signoff constraints/${design}_func.sdc

synthesize -stages $results_dir/1_stages

write_netlist $results_dir/1_synth.v
write_hints $results_dir/1_hints
write_register_record $results_dir/1_registers.tsv
report_cell_usage > $results_dir/reports/synth_cells.rpt
report_design_area > $results_dir/reports/synth_area.rpt
report_checks -path_count 20 > $results_dir/reports/synth_checks.rpt
report_checks -path_count 5000 -slack_max 0.5 -format end > $results_dir/reports/synth_endpoints.rpt
report_wns > $results_dir/reports/synth_wns.rpt
report_tns >> $results_dir/reports/synth_wns.rpt
