# Global routing, with the congestion map, and repair on the routed estimate

source flow/load.tcl
source flow/$::env(FLOW_TOP)/level.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

# M1 and M2 carry the cell pins and rails, so the router gets less of them.
set_global_routing_layer_adjustment M1 0.5
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-$top_signal_layer 0.15
# A level may give its top signal layer an adjustment of its own.
if {[info exists top_layer_adjustment]} {
  set_global_routing_layer_adjustment $top_signal_layer $top_layer_adjustment
}

# A level may leave tracks of its vertical layers empty across its lowest
# blocks.
if {[info exists free_track_every]} {
  source flow/track_gaps.tcl
}

# A route that keeps some overflow still ends, so that its congestion map can
# be read and the detailed router can try; the overflow stands in the log.
global_route -congestion_report_file $::env(FLOW_OUT).congestion.rpt -congestion_iterations 60 -allow_congestion
stage_hook grt

estimate_parasitics -global_routing
global_route -start_incremental

# A level with hardened blocks balances their clocks here, where the wires
# over the blocks are known.
if {[info exists balance_block_clocks] && $balance_block_clocks} {
  source flow/clock_balance.tcl
}

with_scan_held {repair_timing -setup -setup_margin $setup_margin}
# A level may leave hold to the repair on extracted wires after routing.
if {![info exists grt_hold_repair] || $grt_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement

# The router writes the congestion map only while edges stay over capacity,
# so the first route's map goes, and the log says whether a new one came.
set congestion_map $::env(FLOW_OUT).congestion.rpt
file delete -force $congestion_map
global_route -end_incremental -congestion_report_file $congestion_map
if {[file exists $congestion_map]} {
  puts "Global route: edges over capacity remain, see [file tail $congestion_map]"
} else {
  puts "Global route: no edge over capacity"
}

global_connect
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
