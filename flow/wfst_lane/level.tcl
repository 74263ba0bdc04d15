# Lane settings that every stage reads

set site asap7sc7p5t
set site_width 0.054
set macro_halo 1.0
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64 fakeram7_128x64}
set scan_clocks {core_clk}
set scan_exclude {*meta_q*}
set scan_chains 8
set signal_layers M2-M6
set top_signal_layer M6
set clock_layers M4-M6

# placement
set place_density 0.65

# Each data input keeps a fixed buffer at its pin, so that the top's 200 um
# wire to an upper lane charges one gate and not the lane's own wire behind
# the pin, which reached 17 fF on some read-data inputs without it.
set keep_port_buffers 1
set fixed_input_buffers {rd_* wr_* cmd_* score_* cfg_* bist_*}

# clock tree and repair
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_slew 45
set clock_skew 30
set setup_margin 10
# Hold inside a lane reads a few ps worse in the flat design than alone.
set hold_margin 12
# The routed repair holds scan_en low and cannot see the slew of its tree,
# which the second full sign-off found 53 ps over the limit on 76 pins; a
# last round with scan_en free mends it.
set repair_free_scan 1
set route_time_limit 3600
