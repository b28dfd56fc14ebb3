source flow/common.tcl
read_db $RESULTS_DIR/5_1_grt.odb
set ::clock_tree_built 1
read_mode_constraints func
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# An overflowing global route is still routed in detail, so that the later
# stages and sign-off run on real wires. The overflow and the violations
# that it leaves are judged against signoff/pending by make flow-check.
set overflow [listed_violations $RESULTS_DIR/reports/grt_congestion.rpt]
puts "global route: $overflow gcell edges over capacity"

set drc_report $RESULTS_DIR/reports/route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1

# The detailed wires are longer than the global routes that the antenna
# repair saw, and sign-off found nets on met4 up to 3% over the ratio that
# the router's own check passed, so the nets are repaired again on the real
# wires with the same margin and the diodes routed.
repair_antennas $DIODE_CELL -ratio_margin $ANTENNA_RATIO_MARGIN
detailed_route -output_drc $drc_report -verbose 1
check_antennas

write_db $RESULTS_DIR/5_route.odb
write_def $RESULTS_DIR/5_route.def

set violations [listed_violations $drc_report]
puts "detailed route: $violations violations"
set count_file [open $RESULTS_DIR/reports/route_violations.txt w]
puts $count_file $violations
close $count_file
