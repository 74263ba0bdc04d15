# Taps, row cuts around the macros, and scan flops in place of plain ones

source flow/load.tcl
source flow/$::env(FLOW_TOP)/level.tcl

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 20
set row_min_width 5.0

# Rows stop a halo short of every macro, and pieces too narrow for a tap go,
# which keeps the escape channels free of cells.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# scan flops
# Every plain rising-edge flop of a scan clock becomes the scan flop of the
# same drive and threshold, keeping its name. The TAP's clock is not scanned,
# nor are synchronizer first stages. SI takes the flop's own output until the
# chains are stitched after the first placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# clocks first, since every swap makes the timer trace them again
set plain {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx\d_} [[$inst getMaster] getName]]} continue
  set clocks [lmap clock [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/CLK] clocks] { get_name $clock }]
  if {[llength $clocks] == 1 && [lindex $clocks 0] in $scan_clocks} {
    lappend plain $inst
  }
}

set swapped 0
foreach inst $plain {
  set name [$inst getName]
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt
  set kept 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} { set kept 1 }
  }
  if {$kept} continue
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "Scan flops: $swapped plain flops swapped"

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
