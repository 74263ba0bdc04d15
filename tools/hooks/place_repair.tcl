# Design repair after placement. -case_ports has it buffer the nets of ports
# that case analysis holds too, which it would otherwise leave with all their
# loads, so that scan_en and the test-control bits get trees.
repair_design -case_ports
