# Clock tree, then setup and hold repair against the tree's real arrivals

source flow/load.tcl
source flow/$::env(FLOW_TOP)/level.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

# Ideal latencies that placement assumed give way to the tree.
unset_clock_latency [all_clocks]
unset_clock_latency [all_registers -clock_pins]

# The tree's slew aim leaves room under the 60 ps limit at the clock pins,
# which is read at the typical corner, and the skew limit keeps the port
# registers close to the mean arrival that the port budgets count from.
tool_step cts_tree

# The chains now follow the tree's leaves, and buffers that fed only the
# old stitches go.
source flow/scan_order.tcl
eliminate_dead_logic

# Port budgets now follow the tree and its estimated wires, so the
# constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
stage_hook cts

report_clock_skew -digits 1
with_scan_held {repair_timing -setup -setup_margin $setup_margin}
# A level may leave hold to the global route's repair, where the wires over
# its blocks are known.
if {![info exists cts_hold_repair] || $cts_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement

global_connect
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
