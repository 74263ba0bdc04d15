# Lane power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6

source flow/load.tcl
source flow/wfst_lane/level.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cells
# The first routed lane dropped 1.28% against its 1.0% budget at the
# workload's power, so the straps take the next valid widths but one: 0.216
# um on M5 and 0.416 um on M6, against 0.12 and 0.288 at first.
set m5_strap_width 0.216
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.416
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
define_pdn_grid -name lane -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid lane -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# The macros' M4 rails meet the M5 straps that cross them.
define_pdn_grid -name macros -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
