# Repair on the extracted wires, routing each round again. The kit's
# technology LEF has no antenna rules, so there is nothing to repair there.
with_scan_held {
  repair_routed_timing -skip_antennas -setup_margin [expr {$::setup_margin / 2.0}] -hold_margin [expr {$::hold_margin / 2.0}] \
    -extract_args [list -ext_model_file $::rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer $::top_signal_layer]
}

# A level that sets repair_free_scan takes one more round with scan_en free,
# no hold repair and a setup aim far below zero, so that only design repair
# acts: it mends the slew and load limits of the scan_en tree, which the
# round above holds constant and cannot see.
if {[info exists ::repair_free_scan] && $::repair_free_scan} {
  # A level may free pins that its constraints hold too, so that the round
  # mends the trees behind them as well.
  if {[info exists ::repair_free_pins]} {
    unset_case_analysis [get_pins $::repair_free_pins]
  }
  repair_routed_timing -skip_antennas -skip_hold -setup_margin -1000 \
    -extract_args [list -ext_model_file $::rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer $::top_signal_layer]
}
