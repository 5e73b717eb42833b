# Detailed route that takes the given nets first and lets them give way last
proc route_first {nets report} {
  detailed_route -output_drc $report -verbose 1 -first_nets $nets
}
