# Global and detailed placement, with design and timing repair on estimated wires

source flow/load.tcl
source flow/$::env(FLOW_TOP)/level.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

global_placement -timing_driven -routability_driven -density $place_density

# The scan chains follow the placement, and repair then sees their wires.
source flow/scan_stitch.tcl

# Stitching leaves the buffers of the old scan outputs without a driver.
eliminate_dead_logic

# A level may fix the buffers of some inputs at their pins, so that no
# repair takes them out or moves an input's load away from its pin. A buffer
# that timing-driven placement put on such a net stands by the register
# behind it, up to 70 um inside, so it goes first and buffer_ports puts one
# at the pin.
if {[info exists fixed_input_buffers]} {
  set placed_buffers {}
  foreach port [get_ports $fixed_input_buffers -filter "direction == input"] {
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $loads]] is_buffer]} {
      lappend placed_buffers [get_full_name [get_cells -of_objects $loads]]
    }
  }
  puts "Input buffers: [llength $placed_buffers] placed away from their pins taken out"
  if {[llength $placed_buffers]} {
    remove_buffers {*}$placed_buffers
  }
}

# Every port gets a buffer, and scan_en, which case analysis holds, its own
# tree, since repair leaves held ports alone unless told.
buffer_ports
if {[info exists fixed_input_buffers]} {
  set input_nets [get_nets -of_objects [get_ports $fixed_input_buffers -filter "direction == input"]]
  set_dont_touch [get_cells -of_objects [get_pins -of_objects $input_nets -filter "direction == input"]]
}
estimate_parasitics -placement
tool_step place_repair

with_scan_held {repair_timing -setup}
detailed_placement

set split [split_long_stitches 38.0]
if {$split} {
  puts "Scan chains: $split long stitches split by a latch after placement"
  detailed_placement
}
check_placement

# every supply pin of the new cells on its net
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are on no net"
}
stage_hook place

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
