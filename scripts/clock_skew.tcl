# Spread of core_clk arrival over the flat cluster at one corner

source scripts/flat_load.tcl

# sinks
# Lockup latches open on the other edge and are left out. A register file
# has a read and a write clock, of which the timer lists one as a register,
# so every clock pin of the SRAM macros is added.
set sinks [all_registers -clock core_clk -edge_triggered -clock_pins]
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*" *]
set macro_clocks [get_pins -of_objects $macros -filter "is_clock == true"]
foreach macro $macros {
  if {![llength [get_pins -of_objects $macro -filter "is_clock == true"]]} {
    error "[get_full_name $macro] has no clock pin"
  }
}

# Each sink's arrival is taken midway between its early and late arrival,
# so that the 5% derates do not count as skew.
set pins {}
foreach pin [concat $sinks $macro_clocks] {
  dict set pins [get_full_name $pin] $pin
}
set registers {}
set groups {}
dict for {name pin} $pins {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "core_clk does not reach $name"
  }
  set arrival [expr {($early + $late) / 2}]
  if {[regexp {^fake} [get_property [get_cells -of_objects $pin] ref_name]]} {
    set group SRAMs
  } elseif {[regexp {^(g_lane\[\d+\]\.u_lane)/} $name -> lane]} {
    set group $lane
  } else {
    set group top
  }
  if {$group ne "SRAMs"} {
    dict set registers [file dirname $name] $arrival
  }
  dict lappend groups $group [list $arrival $name]
}

# spread by group and over all
# A lane's row also gives the arrival at its own core_clk pin, which the top's tree drives.
set table [open $out.arrival w]
set columns "%-18s %7s %9s %9s %9s  %s"
puts $table [format $columns group sinks "min ps" "max ps" "pin ps" "earliest, latest pin"]
set everything {}
foreach group [concat top $lane_names SRAMs] {
  set sorted [lsort -real -index 0 [dict get $groups $group]]
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  set at_pin ""
  if {$group in $lane_names} {
    set pin [get_pins $group/core_clk]
    set at_pin [format %.1f [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]]
  }
  puts $table [format $columns $group [llength $sorted] [format %.1f $low] [format %.1f $high] $at_pin "$low_pin, $high_pin"]
  lappend everything [lindex $sorted 0] [lindex $sorted end]
}
set sorted [lsort -real -index 0 $everything]
lassign [lindex $sorted 0] low low_pin
lassign [lindex $sorted end] high high_pin
set spread [expr {$high - $low}]
puts $table [format $columns all [dict size $pins] [format %.1f $low] [format %.1f $high] "" "$low_pin, $high_pin"]
close $table

# skew on the paths that cross a lane boundary
# One worst setup path for each endpoint, from register to register, with
# the skew as capture arrival less launch arrival.
set boundary [get_pins -of_objects [get_cells -filter "ref_name == wfst_lane" *]]
set ends [find_timing_paths -path_delay max -through $boundary -group_path_count 1000000 -endpoint_path_count 1]
set crossings {}
foreach end $ends {
  set launch [file dirname [get_full_name [$end startpoint]]]
  set capture [file dirname [get_full_name [$end endpoint]]]
  if {![dict exists $registers $launch] || ![dict exists $registers $capture]} continue
  set skew [expr {[dict get $registers $capture] - [dict get $registers $launch]}]
  set direction [expr {[string match g_lane* $launch] ? "lane to top" : "top to lane"}]
  if {[string match g_lane* $launch] && [string match g_lane* $capture]} {
    set direction "lane to lane"
  }
  dict lappend crossings $direction [list $skew $launch $capture]
}
if {![dict size $crossings]} {
  error "no register-to-register path crosses a lane boundary"
}

set report [open $out.boundary w]
puts $report [format "%-13s %6s %9s %9s  %s" direction paths "min ps" "max ps" "launch -> capture at the largest skew"]
set worst 0.0
foreach direction [lsort [dict keys $crossings]] {
  set sorted [lsort -real -index 0 [dict get $crossings $direction]]
  set low [lindex $sorted 0 0]
  set high [lindex $sorted end 0]
  set largest [expr {abs($low) > abs($high) ? [lindex $sorted 0] : [lindex $sorted end]}]
  puts $report [format "%-13s %6d %9.1f %9.1f  %s -> %s" $direction [llength $sorted] $low $high {*}[lrange $largest 1 2]]
  set worst [expr {max($worst, abs([lindex $largest 0]))}]
}
close $report

# figures, against the specification's core skew limit
set limit 120.0
set rows {}
set key skew/wfst_cluster/core_skew_$corner
lappend rows [list $key [format "%.1f ps over %d sinks" $spread [dict size $pins]] [judge $key [expr {$spread > $limit}]]]
set key skew/wfst_cluster/boundary_skew_$corner
lappend rows [list $key [format "%.1f ps on %d paths" $worst [llength [concat {*}[dict values $crossings]]]] [judge $key [expr {$worst > $limit}]]]

write_rows $rows
