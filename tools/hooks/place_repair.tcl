# Design repair after placement. -case_ports has it buffer the nets of ports
# that case analysis holds too, which it would otherwise leave with all their
# loads, so that scan_en and the test-control bits get trees.
#
# A level that sets keep_port_buffers keeps a buffer on every port, and its
# inputs' buffers at their pins (the supply is under 1.2 V), so that the
# timing view that the level writes for the one above holds the wire behind
# the pin in its arcs rather than as load on the pin.
if {[info exists ::keep_port_buffers] && $::keep_port_buffers} {
  set_opt_config -keep_port_buffers 1
}
repair_design -case_ports
