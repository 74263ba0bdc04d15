# The route's last mending of markers, and the count of opens and markers
# that the routing check reads from the log.
set ::open_wires [check_wiring]
set ::markers [finish_route]
puts "Routing: $::open_wires wiring faults, $::markers router markers"
