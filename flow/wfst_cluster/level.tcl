# Cluster settings that every stage reads

set site asap7sc7p5t
set site_width 0.054
# The halo around each lane is wider than half a channel, so the taps step
# leaves no rows in the channels. Repeaters there pulled the upper row's
# buses into the channels, where 12 um hold about 1,200 tracks and the first
# top routes overflowed; the buses belong over the lower lanes on M7.
set macro_halo 6.0
set macro_masters {wfst_lane}
set scan_clocks {core_clk reg_clk}
set scan_exclude {u_tap.* *meta_q*}
set scan_chains 64
set signal_layers M2-M7
set top_signal_layer M7
# Every third vertical track across the lower lanes stays empty, so that no
# upper lane's net runs between two others there (flow/track_gaps.tcl). The
# gaps take a third of M7 over the lanes, and the upper lanes' nets fill
# about 70% of the rest, so the global route keeps only 10% of M7 to spare.
set free_track_every 3
set top_layer_adjustment 0.1
set clock_layers M4-M7

# placement
# At 0.65 the strip's cells packed to 80-93% beside the fabric ports once
# repair and hold buffers were in, and global routing overflowed there, while
# the strip as a whole is about a third full.
set place_density 0.5

# The platform leaves M8 and M9 without resistance, which the grid's drop
# needs, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The test-control bits leave the TAP through two named buffers, which the
# constraints of every mode hold, so no repair may remove them.
set_dont_touch [get_cells {u_test.u_hold_bist_mode u_test.u_hold_reset_bypass}]

# The register port and the TAP enter on the west edge, up to 107 um from
# the first cell behind them in final-1. The cluster's timing view then
# lumped those wires onto its pins, and read up to 36.7 ps less setup slack
# than the flat analysis (handoff-1). Each port keeps its buffer, and an
# input's stands at its pin.
set keep_port_buffers 1
# The reset and TAP inputs have no timing that a buffer pays for, so the
# placement's repair took the one on trst_n out (trial main25c), which
# sign-off counts as a port without a buffer. Theirs are fixed at the pins.
set fixed_input_buffers {trst_n core_rst_n reg_rst_n tms tdi}

# clock tree and repair
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_slew 45
set clock_skew 40
# The lanes' clocks are balanced to one another at the global route, where
# the upper lanes' clock wires over the lower lanes are known.
set balance_block_clocks 1
set setup_margin 10
# Hold is repaired only on extracted wires after detailed routing. In
# final-1 the tree's stage put 8,461 hold buffers on 3,927 ends by
# placement's estimates, which leave out the wires over the lanes, and most
# of those ends had 20 to 40 ps of hold slack over the margin by the global
# route's estimates. Those were no better: in final-3's first trial the
# global route's repair put 15,447 hold buffers on 2,108 ends, and two of
# the padded paths between a slice's spare and main registers read 33 and
# 53 ps of hold slack once routed and extracted, 14 and 17 ps of it from
# their hold buffers.
set cts_hold_repair 0
set grt_hold_repair 0
# That repair works to half this margin. Release-1's sign-off read the
# top's worst hold path 3.5 ps below the flow's own figure, so it keeps 8 ps.
set hold_margin 16
# The detailed route ends after a fixed count of iterations, so that the same
# inputs give the same route whatever the load of the machine; the time limit
# only guards against a route that runs away.
set route_iterations 32
# The routed repair holds scan_en low and cannot see the slew of its tree,
# whose BUFx2 cells left 7 pins over the limit in release-2 and 12 in
# trial gaps-2; a last round with scan_en free mends it.
set repair_free_scan 1
# That round also frees the test-control bits, whose trees reach every lane
# and are held constant before it, so that their long branches to the upper
# lanes get drivers for the slew limit as well.
set repair_free_pins {u_test.u_hold_bist_mode/Y u_test.u_hold_reset_bypass/Y}
set route_time_limit 3600
# Routing by slack gave the upper lanes' nets more room on M7 over the lower
# lanes in each iteration, until two to five pairs of them shared a track for
# a lane's whole height and the route stopped closing. Without timing it
# closed in three iterations; the repair after routing sees the timing.
set route_without_timing 1
