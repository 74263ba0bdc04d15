# Detailed routing. The tool takes its extraction rules for the repair that
# follows from set_extraction_rules_file, and -droute_time_limit ends a route
# that cannot close at the level's time limit with its markers left, so that
# they can be read.
set_extraction_rules_file $::rules
detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -bottom_routing_layer M2 -top_routing_layer $::top_signal_layer \
  -droute_time_limit $::route_time_limit
