# Lane settings that every stage reads

set site asap7sc7p5t
set site_width 0.054
set macro_halo 1.0
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64 fakeram7_128x64}
set scan_clocks {core_clk}
set scan_exclude {*meta_q*}
set scan_chains 8
set signal_layers M2-M6
set clock_layers M4-M6
