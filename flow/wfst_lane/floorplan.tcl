# Lane floorplan: outline, macro columns, pins

source flow/load.tcl
source flow/wfst_lane/level.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The square core holds the macros and the cells at the planned utilization.
# Scan flops are swapped in later, so their extra area counts now.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set scan [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set cell_area [expr {$cell_area + ([$scan getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set utilization 0.62
set outline_step 0.54
set core_margin 1.08
set core_side [expr {sqrt(($macro_area + $cell_area) / $utilization)}]
set core_side [expr {ceil($core_side / $outline_step) * $outline_step}]
set die_side [expr {$core_side + 2 * $core_margin}]
puts [format "Lane outline: macros %.0f um2, cells %.0f um2, core %.2f um square" $macro_area $cell_area $core_side]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macro columns
# Columns are listed from the die edge inwards, each against the north edge
# and filled downwards. Instances of one master are handed out in the order of
# their names, so bank k of the RTL lands in the k-th place that asks for it.
set macro_columns {
  {west {fakeram_256x64 fakeram_256x128}}
  {west {fakeram_256x64 fakeram_256x128 fakeram7_128x64}}
  {west {fakeregfile_128x64 fakeregfile_128x64 fakeregfile_128x64 fakeregfile_128x64}}
  {east {fakeram_256x64 fakeram_256x128}}
  {east {fakeram_256x64 fakeram_256x128}}
  {east {fakeregfile_128x64 fakeregfile_128x64 fakeregfile_128x64 fakeregfile_128x64}}
  {east {fakeram7_256x32}}
}
set macro_gap 1.0
set escape_channel 3.5
set south_strip 12.0
set pin_track_pitch 0.048
set queue [dict create]
foreach name [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock]} {
    dict lappend queue [[$inst getMaster] getName] $inst
  }
}

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set depth_x [dict create west $core_llx east $core_urx]
foreach column $macro_columns {
  lassign $column side masters
  set width 0.0
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    set width [expr {max($width, [$master getWidth] / double($dbu))}]
  }
  # x on the site grid, y so that the M4 pins sit on their tracks
  if {$side eq "west"} {
    set x [expr {ceil([dict get $depth_x west] / $site_width - 0.001) * $site_width}]
    dict set depth_x west [expr {$x + $width + $escape_channel}]
    set orientation MY
  } else {
    set x [expr {floor(([dict get $depth_x east] - $width) / $site_width + 0.001) * $site_width}]
    dict set depth_x east [expr {$x - $escape_channel}]
    set orientation R0
  }
  set y [expr {$core_ury - $macro_halo}]
  foreach name $masters {
    set insts [dict get $queue $name]
    set inst [lindex $insts 0]
    dict set queue $name [lrange $insts 1 end]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {floor(($y - $height) / $pin_track_pitch + 0.001) * $pin_track_pitch}]
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
    set y [expr {$y - $macro_gap}]
  }
  if {$y < $core_margin + $south_strip} {
    error "macro column $masters reaches [format %.1f $y] um, into the south strip"
  }
}
dict for {name insts} $queue {
  if {[llength $insts]} {
    error "[llength $insts] instances of $name have no place in the macro columns"
  }
}

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_corner_margin 2.0
set pin_centre_pitch 1.0
source flow/pins.tcl

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
