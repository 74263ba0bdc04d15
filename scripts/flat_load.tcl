# Flat cluster for timing: both netlists, every lane copy's parasitics, one mode

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir [file dirname $out]

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# link
# Without LEF the design links from Liberty alone. A cell that no library
# holds then stops the link, where it would otherwise become an empty box.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
if {![link_design -no_black_boxes wfst_cluster]} {
  error "wfst_cluster does not link from the $corner libraries"
}

# the eight lane copies
set lane_count 8
set lanes [get_cells -filter "ref_name == wfst_lane" *]
if {[llength $lanes] != $lane_count} {
  error "found [llength $lanes] instances of wfst_lane, not $lane_count"
}
set lane_names {}
for {set k 0} {$k < $lane_count} {incr k} {
  set name "g_lane\[$k\].u_lane"
  set lane [get_cells -quiet $name]
  if {[llength $lane] != 1 || [get_property $lane ref_name] ne "wfst_lane" || ![get_property $lane is_hierarchical]} {
    error "$name is not a linked copy of wfst_lane"
  }
  lappend lane_names $name
}

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach name $lane_names {
  read_spef -path $name $::env(FLAT_LANE_SPEF)
}

# Every driver with a load must have its parasitics. A driver without one
# (an unused carry output, or a lane output that the top leaves open) needs none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
  } elseif {[regexp {^ (\S+)$} $line -> pin] && $section ne ""} {
    if {$section eq "partially unannotated"} {
      lappend missing "$pin (partly)"
    } else {
      # The fanout of a pin also holds the cell's other outputs behind it, such as a full adder's sum.
      set driver [get_pins $pin]
      set own [lmap other [get_pins -of_objects [get_cells -of_objects $driver]] { get_full_name $other }]
      foreach load [get_fanout -from $driver -flat -pin_levels 1] {
        if {[get_full_name $load] ni $own} {
          lappend missing $pin
          break
        }
      }
    }
  } elseif {[string trim $line] ne ""} {
    error "unexpected line in the parasitic annotation report: $line"
  }
}
set annotation_file [open $out.annotation w]
puts $annotation_file [join $missing \n]
close $annotation_file
if {[llength $missing]} {
  error "[llength $missing] loaded drivers have no parasitics, listed in $out.annotation"
}

# constraints of the mode
# The timing sessions read the cluster's hand-off constraints, whose port
# budgets count from a fixed top register. The mode's own file, which the
# skew and port sessions read, counts them from the register nearest the mean
# clock arrival over every register here, the lanes' included.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The lane's constraints derate its SRAM macros by 10%, since the macros have
# only a typical view. They are not read here, so the derate is set again.
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# signoff/pending lists known misses by key, each with its figure. A listed
# key whose figure now passes fails too, so that the list stays current.
set pending_keys {}
set pending_file [open $::env(FLAT_PENDING)]
foreach line [split [read $pending_file] \n] {
  if {[regexp {^(\S+)} $line -> key]} {
    lappend pending_keys $key
  }
}
close $pending_file

proc judge {key fails} {
  set listed [expr {$key in $::pending_keys}]
  if {$fails && $listed} {
    return pending
  } elseif {$fails} {
    return FAIL
  } elseif {$listed} {
    return "FAIL (listed in [file tail $::env(FLAT_PENDING)], passes)"
  }
  return pass
}

proc write_rows {rows} {
  set lines [lmap row $rows { format "%-44s %-40s %s" {*}$row }]
  set file [open $::out.rows w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# the layout tool's end-of-run checks for a timing report
set hook [file join $::env(FLOW_HOOKS) report.tcl]
if {[file exists $hook]} {
  source $hook
}
