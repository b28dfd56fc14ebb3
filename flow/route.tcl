source flow/common.tcl
read_db $RESULTS_DIR/5_1_grt.odb
set ::clock_tree_built 1
read_mode_constraints func
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Detailed routing follows only a global route that fits the tracks.
set overflow [listed_violations $RESULTS_DIR/reports/grt_congestion.rpt]
if {$overflow > 0} {
  error "global route leaves $overflow gcell edges over capacity, so detailed routing is not run"
}

set drc_report $RESULTS_DIR/reports/route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
check_antennas

write_db $RESULTS_DIR/5_route.odb
write_def $RESULTS_DIR/5_route.def

# A route that ends with violations has not converged, and the flow stops here.
set violations [listed_violations $drc_report]
puts "detailed route: $violations violations"
if {$violations > 0} {
  error "detailed routing ends with $violations violations, listed in $drc_report"
}
