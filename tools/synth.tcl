# Synthesis of one level: gatesyn tools/synth.tcl, with the settings in the environment

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# slow corner, then the macros, whose Liberty is in ns
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# DFFHQx4 has no scan twin, and the scan flops and clock gates are placed by
# the flow and the RTL alone.
set_dont_use $::env(DONT_USE_CELLS)

# registers keep their names and value for the equivalence and scan steps
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}[split [string trim [read [open $::env(SYNTH_FILELIST)]]] "\n"]
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Paths get 5% on top of the layout's own derate, which leaves room for the
# long wires of the strip that the estimate of the layout does not see.
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -stages $out/stages
write_netlist $out/synth.v

report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_estimate > $out/synth_estimate.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
