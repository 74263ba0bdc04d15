# Cluster power grid, from the bumps on M9 down to the lanes and the top's cells

source flow/load.tcl
source flow/wfst_cluster/level.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cells in the strip and the channels
define_pdn_grid -name cluster -pins M9
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 crosses the lanes and meets their M6 straps. M8 and M9 run at the bump
# pitch, each rail's straps 50 um apart. ASAP7's top metals are thin (about
# a third of an ohm a square), so a strap is a group of four 1.6 um lines,
# 4.8 um apart, that one bump's pad covers. A single line dropped far over the
# budget between two bumps, and lines closer than 4.8 um break the spacing
# that pdngen keeps.
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
foreach line {0.0 4.8 9.6 14.4} {
  foreach {net offset} {VDD 12.5 VSS 37.5} {
    foreach layer {M8 M9} {
      add_pdn_stripe -grid cluster -layer $layer -nets $net -width 1.6 -pitch 50.0 -offset [expr {$offset + $line}]
    }
  }
}

# The deck wants wider via pitches above M6 than pdngen uses by default.
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 supply pins meet the M7 straps
define_pdn_grid -name lanes -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
