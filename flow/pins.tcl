# Pins from the level's order file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edge_length [dict create \
  south [expr {[$die dx] / double($dbu)}] north [expr {[$die dx] / double($dbu)}] \
  west [expr {[$die dy] / double($dbu)}] east [expr {[$die dy] / double($dbu)}]]

# read the order
# Each line names an edge and port patterns, placed in file order (south and
# north edges west to east, west and east edges south to north) with bus bits
# in ascending order, and name[a:b] stands for those bits. After the edge,
# 'centre' puts the line in one run at the middle of the edge, at
# pin_centre_pitch, and FROM-TO gives the line its own stretch, in fractions of
# the edge. The other lines share what is left, and 'span EDGE FROM TO' keeps
# them within that stretch.
set open_groups [dict create]
set centre_groups [dict create]
set fixed_groups [dict create]
set span [dict create]
set listed [dict create]
set order_file [open $::env(FLOW_PINS)]
foreach line [split [read $order_file] "\n"] {
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {![llength $words]} continue
  if {[lindex $words 0] eq "span"} {
    lassign $words - edge from to
    dict set span $edge [list $from $to]
    continue
  }
  set edge [lindex $words 0]
  set place [lindex $words 1]
  if {$place eq "centre" || [regexp {^[0-9.]+-[0-9.]+$} $place]} {
    set patterns [lrange $words 2 end]
  } else {
    set place open
    set patterns [lrange $words 1 end]
  }
  set ports {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
      set found {}
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend found [get_full_name [get_ports "$bus\[$bit\]"]]
      }
    } else {
      set found [lsort -dictionary [lmap port [get_ports -quiet $pattern] { get_full_name $port }]]
    }
    if {![llength $found]} {
      error "pin order: $pattern matches no port"
    }
    foreach port $found {
      if {![dict exists $listed $port]} {
        lappend ports $port
        dict set listed $port 1
      }
    }
  }
  switch $place {
    open    { dict lappend open_groups $edge $ports }
    centre  { dict lappend centre_groups $edge $ports }
    default { dict lappend fixed_groups $edge [list {*}[split $place -] $ports] }
  }
}
close $order_file

foreach port [lmap port [get_ports *] { get_full_name $port }] {
  if {![dict exists $listed $port]} {
    error "pin order: port $port is on no line"
  }
}

# Place a run of groups evenly along a list of stretches {from to}, read as
# one length, with an empty slot between groups.
proc place_run {edge stretches run} {
  global pin_layer_vertical pin_layer_horizontal edge_length
  set count 0
  foreach ports $run {
    incr count [llength $ports]
  }
  set slots [expr {$count + [llength $run] - 1}]
  if {$slots <= 0} return
  set total 0.0
  foreach stretch $stretches {
    set total [expr {$total + [lindex $stretch 1] - [lindex $stretch 0]}]
  }
  set pitch [expr {$total / $slots}]
  set slot 0
  foreach ports $run {
    foreach port $ports {
      set offset [expr {($slot + 0.5) * $pitch}]
      foreach stretch $stretches {
        lassign $stretch from to
        if {$offset <= $to - $from} break
        set offset [expr {$offset - ($to - $from)}]
      }
      set along [expr {$from + $offset}]
      switch $edge {
        south { set layer $pin_layer_vertical; set location [list $along 0] }
        north { set layer $pin_layer_vertical; set location [list $along [dict get $edge_length west]] }
        west  { set layer $pin_layer_horizontal; set location [list 0 $along] }
        east  { set layer $pin_layer_horizontal; set location [list [dict get $edge_length south] $along] }
      }
      place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
      incr slot
    }
    incr slot
  }
}

foreach edge {south north west east} {
  set length [dict get $edge_length $edge]
  set from $pin_corner_margin
  set to [expr {$length - $pin_corner_margin}]
  if {[dict exists $span $edge]} {
    lassign [dict get $span $edge] from to
    set from [expr {$from * $length}]
    set to [expr {$to * $length}]
  }

  # stretches taken by the centre run and the lines with their own
  set taken {}
  if {[dict exists $centre_groups $edge]} {
    set run [dict get $centre_groups $edge]
    set count [llength [concat {*}$run]]
    set half [expr {($count + [llength $run]) * $pin_centre_pitch / 2.0}]
    set stretch [list [expr {$length / 2.0 - $half}] [expr {$length / 2.0 + $half}]]
    place_run $edge [list $stretch] $run
    lappend taken $stretch
  }
  if {[dict exists $fixed_groups $edge]} {
    foreach group [dict get $fixed_groups $edge] {
      lassign $group low high ports
      set stretch [list [expr {$low * $length}] [expr {$high * $length}]]
      place_run $edge [list $stretch] [list $ports]
      lappend taken $stretch
    }
  }

  # what is left goes to the open lines
  if {![dict exists $open_groups $edge]} continue
  set free [list [list $from $to]]
  foreach stretch [lsort -real -index 0 $taken] {
    lassign $stretch low high
    set last [lindex $free end]
    set free [lreplace $free end end [list [lindex $last 0] [expr {min($low, [lindex $last 1])}]] [list [expr {max($high, [lindex $last 0])}] [lindex $last 1]]]
  }
  set free [lmap stretch $free { if {[lindex $stretch 1] > [lindex $stretch 0]} { set stretch } else continue }]
  place_run $edge $free [dict get $open_groups $edge]
}
