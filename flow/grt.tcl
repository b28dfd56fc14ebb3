source flow/common.tcl
read_db $RESULTS_DIR/4_cts.odb
set ::clock_tree_built 1
read_mode_constraints func
# estimates on the global routes foretell the extraction (tools/estimate.tcl)
estimate_from_rules
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_placement_padding -masters [lindex $TIE_LOW 0] -left $CELL_PAD_CONB -right $CELL_PAD_CONB
set block [ord::get_db_block]

# Each layer keeps a share of its tracks for detailed routing. The placer
# reads these adjustments too, so they are set in this step alone.
foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $RESULTS_DIR/reports/grt_congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report -verbose

# the router writes no report when no edge overflows
if {![file exists $congestion_report]} {
  close [open $congestion_report w]
}
set overflow [listed_violations $congestion_report]
puts "global route: $overflow gcell edges listed over capacity"

# timing on the global routes, and its repair. Port budgets count from the
# register nearest the mean clock arrival, which the wires move, so the
# constraints are read again on the routes.
estimate_parasitics -global_routing
read_mode_constraints func
estimate_from_rules
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
# Nets that the global routes make long get repeaters before setup repair,
# with the margins of the ECO. The enables of the vertex file's clock gates
# reached them with 3.2 ns of slew on route-8's global routes, where this
# step repaired timing alone.
repair_design -slew_margin $ECO_SLEW_MARGIN -cap_margin $ECO_CAP_MARGIN -max_wire_length $ECO_MAX_WIRE_LENGTH

# Setup only. Hold waits for the ECO's extraction: on the global routes,
# after the setup repair's sizing, the hold repair added 4,522 buffers and
# took 0.19 ns of setup (route-15 against route-16), and without them the
# extraction of route-17's detailed route found hold 0.012 ns short at the
# fast corner, which the ECO mends.
source tools/grt_repair.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# The legalization and incremental route after the repair can detour nets
# round the pixel control region's hot spot. On route-33 that took one
# output path from +0.52 to -0.48 ns (a repeater's net grew to 0.52 pF), so
# a second round repairs on the new routes when the first left the aim.
set setup_slack [worst_slack -max]
if {$setup_slack < $GRT_SETUP_MARGIN} {
  puts "global route: second repair round from [format %.3f $setup_slack] ns"
  global_route -start_incremental
  repair_design -slew_margin $ECO_SLEW_MARGIN -cap_margin $ECO_CAP_MARGIN -max_wire_length $ECO_MAX_WIRE_LENGTH
  source tools/grt_repair.tcl
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# The RAM pins carry an antenna gate area in the run-time LEF, so their nets
# are repaired too.
repair_antennas $DIODE_CELL -ratio_margin $ANTENNA_RATIO_MARGIN
check_antennas
check_placement -verbose

write_db $RESULTS_DIR/5_1_grt.odb

# timing and congestion on the global routes
set overflow [listed_violations $congestion_report]
puts "global route: $overflow gcell edges listed over capacity"
set count_file [open $RESULTS_DIR/reports/grt_overflow.txt w]
puts $count_file $overflow
close $count_file
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
write_stage_slack grt
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "worst $delay path at $corner"
    report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end -digits 3
  }
}
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 > $RESULTS_DIR/reports/grt_setup.rpt
report_design_area
