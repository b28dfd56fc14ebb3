# Timing of the final layout by OpenROAD's timer, one corner a process:
# setup at the slow corner, hold at the fast one. It reads the final DEF, the
# parasitics that OpenROAD's extraction wrote for the ECO's last round (fill
# changes no net) and the functional constraints, and writes the slack of
# every endpoint of that corner's check to reports/final_CORNER.tsv and the
# worst setup and hold slack to reports/final_CORNER_slack.txt.
#
# The place-and-route tool's timer reads an output port's budget from its
# -reference_pin register at the early clock arrival with reconvergence
# credit; OpenROAD's, which sign-off uses, reads it at the late arrival. The
# flow's final figures are taken here so that they are sign-off's reading of
# the same layout and parasitics (Specification, Extraction).
set SETUP_DIR [expr {[info exists ::env(SETUP_DIR)] ? $::env(SETUP_DIR) : "build/setup"}]
set RESULTS_DIR [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/zomba_srf"}]
set SDC_DIR [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set corner $::env(FINAL_TIMING_CORNER)
set side [dict get {slow max fast min} $corner]
source $SETUP_DIR/platform.tcl

read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
read_liberty [dict get [list slow $LIB_SLOW fast $LIB_FAST] $corner]
read_liberty $SRAM_LIB
read_def $RESULTS_DIR/6_final.def

# The parasitics come before the constraints, as in sign-off's timing: the
# port budgets count from the register nearest the mean clock arrival, which
# the constraints measure as they are read, and without the wires they chose
# another register (0.193 ns apart at ss on route-32's layout).
read_spef $RESULTS_DIR/5_eco_$corner.spef
set ::clock_tree_built 1
read_sdc $SDC_DIR/zomba_srf_func.sdc
set_propagated_clock [all_clocks]

set worst {}
set handle [open $RESULTS_DIR/reports/final_$corner.tsv w]
puts $handle "endpoint\t[dict get {max setup_slow_ns min hold_fast_ns} $side]\tperiod_ns=[get_property [get_clocks clk] period]"
set count 0
foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set slack [expr {[$end slack] * 1e9}]
  puts $handle "[get_full_name [$end pin]]\t[format %.4f $slack]"
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  incr count
}
close $handle
if {$count == 0} {
  error "no timed endpoint at the $corner corner"
}

set handle [open $RESULTS_DIR/reports/final_${corner}_slack.txt w]
puts $handle "corner $corner"
puts $handle "endpoints $count"
puts $handle "[dict get {max setup min hold} $side]_wns_ns [format %.3f $worst]"
close $handle
puts "final timing at the $corner corner: $count endpoints, worst [dict get {max setup min hold} $side] slack\
  [format %.3f $worst] ns"
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 \
  > $RESULTS_DIR/reports/final_[dict get {max setup min hold} $side].rpt
