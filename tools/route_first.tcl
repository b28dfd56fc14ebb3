# The router's check of a routed layout and its route with some nets first,
# which use options of the place-and-route tool's own router: -check_only
# counts the violations that are there and routes nothing, and -first_nets
# routes the nets given first and makes them give way last.
proc check_routed {report} {
  detailed_route -check_only -output_drc $report -verbose 1
}

proc route_nets_first {nets report} {
  detailed_route -first_nets $nets -output_drc $report -verbose 1
}
