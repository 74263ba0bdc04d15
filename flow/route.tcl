# Detailed routing, repair on extracted wires, fillers

source flow/load.tcl
source flow/$::env(FLOW_TOP)/level.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules

# A route that cannot close stops at the level's time limit with its
# markers left, so that they can be read.
detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -droute_time_limit $route_time_limit
stage_hook route

# Repair sees the extracted wires and routes each round again. The kit's
# technology LEF has no antenna rules, so there is nothing to repair there.
with_scan_held {
  repair_routed_timing -skip_antennas -setup_margin [expr {$setup_margin / 2.0}] -hold_margin [expr {$hold_margin / 2.0}] \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_signal_layer]
}

# decaps first, then the plain fillers for the gaps that remain, each gap
# in the threshold flavour of its neighbours' implant
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement $filler_cells
global_connect
check_placement
set open_wires [check_wiring]
set markers [finish_route]
puts "Routing: $open_wires wiring faults, $markers router markers"

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
