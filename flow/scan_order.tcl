# Scan chains stitched again by clock leaf, once the tree stands

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set leaf_stitch_limit 24.0
set leaf_column_width 20.0

# The element whose output reaches a pin along a chain, through any buffers
# that repair put on the way: {flop INST}, {latch INST}, {port BTERM} or
# {block ITERM}, with the pin where the walk met that element's own net.
proc chain_source {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm $pin] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return [list flop $inst $pin] }
    if {[string match DLL* $master]} { return [list latch $inst $pin] }
    if {[$inst isBlock]} { return [list block $driver $pin] }
    if {![regexp {^(BUF|INV|HB)} $master]} break
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
  error "scan chain broken at [$pin getName]"
}

# Latches that the stitch put between flops of one part may go. Those out of
# a lane and between the register and core clocks stay.
proc movable_latch {inst} {
  return [regexp {^scan_lockup_([0-9]+_[0-9]+|reg_[0-9]+_[0-9]+|split_[0-9]+|leaf_[0-9]+)$} [$inst getName]]
}

proc centre_of {object} {
  global dbu
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Leaves in serpentine order of their centres, from the end nearer the head,
# each with its flops in their old order. An even count of columns ends the
# run on the side where it began, as the stitch at placement does.
proc leaf_order {flops head_xy} {
  global leaf_column_width
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sx 0.0
    set sy 0.0
    foreach member $members {
      lassign [centre_of $member] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $members]
    lappend centres [list $leaf [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  set xs [lmap centre $centres { lindex $centre 1 }]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(1, int(ceil(($high - $low) / $leaf_column_width)))}]
  if {$columns % 2} {
    incr columns
  }
  set step [expr {($high - $low + 1e-3) / $columns}]
  set keyed [lmap centre $centres {
    lassign $centre leaf x y
    set column [expr {int(($x - $low) / $step)}]
    list [expr {$column * 1e6 + ($column % 2 ? -$y : $y)}] $leaf
  }]
  set ordered [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
  if {abs($high - [lindex $head_xy 0]) < abs($low - [lindex $head_xy 0])} {
    set ordered [lreverse $ordered]
  }
  set result {}
  foreach leaf $ordered {
    lappend result {*}[dict get $leaves $leaf]
  }
  return $result
}

proc leaf_latch {data clock_net x y} {
  global block latch_master dbu leaf_latches
  set name scan_lockup_leaf_$leaf_latches
  set latch [odb::dbInst_create $block $latch_master $name]
  $latch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $latch setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $out
  incr leaf_latches
  return $out
}

proc far {a b} {
  global leaf_stitch_limit
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by) > $leaf_stitch_limit}]
}

# One run of flops between fixed points: the head net that feeds it, the
# pin that its last flop feeds, and the flops and latches from head to tail.
proc restitch {head_net head_xy tail_pin elements} {
  global removed_latches
  set flops {}
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "flop"} {
      lappend flops $inst
      [$inst findITerm SI] disconnect
    } else {
      set q [[$inst findITerm Q] getNet]
      odb::dbInst_destroy $inst
      if {$q ne "NULL" && ![llength [$q getITerms]] && ![llength [$q getBTerms]]} {
        odb::dbNet_destroy $q
      }
      incr removed_latches
    }
  }
  set net $head_net
  set last_xy $head_xy
  set last_clock ""
  foreach flop [leaf_order $flops $head_xy] {
    set xy [centre_of $flop]
    if {$last_clock ne "" && [far $last_xy $xy]} {
      lassign $last_xy lx ly
      lassign $xy x y
      set net [leaf_latch $net $last_clock [expr {($x + $lx) / 2}] [expr {($y + $ly) / 2}]]
    }
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    set last_xy $xy
    set last_clock [[$flop findITerm CLK] getNet]
  }
  $tail_pin disconnect
  $tail_pin connect $net
  return [llength $flops]
}

# The pin that a run's new last flop takes over. Buffers and inverters that
# serve the chain alone stay on the way. Where the old last flop's output
# also feeds the function through a shared cell, as at a lane's port
# registers, the chain leaves that cell and its function alone.
proc chain_tail {pin} {
  while 1 {
    set net [$pin getNet]
    set loads [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$loads != 1 || $driver eq ""} { return $pin }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $pin }
    set pin [$inst findITerm A]
  }
}

# Each chain is walked back from its scan output to its scan input or to the
# lane that it leaves, and cut into runs at the latches that stay.
set leaf_latches 0
set removed_latches 0
set segments 0
set restitched 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  set run {}
  set pin $bterm
  while 1 {
    lassign [chain_source $pin] kind object entry
    if {$kind eq "flop" || ($kind eq "latch" && [movable_latch $object])} {
      if {![llength $run]} {
        set tail_pin [chain_tail $pin]
      }
      set run [linsert $run 0 [list $kind $object]]
      if {$kind eq "flop"} {
        set pin [$object findITerm SI]
      } else {
        set pin [$object findITerm D]
      }
      continue
    }
    # a fixed point ends the run
    if {[llength $run]} {
      switch $kind {
        port { set head_xy [centre_of [lindex [$object getBPins] 0]] }
        block { set head_xy [centre_of [$object getInst]] }
        default { set head_xy [centre_of $object] }
      }
      incr restitched [restitch [$entry getNet] $head_xy $tail_pin $run]
      incr segments
    }
    if {$kind ne "latch"} break
    set run {}
    set pin [$object findITerm D]
  }
}
puts "Scan chains: $restitched flops in $segments runs stitched again by clock leaf, $removed_latches latches removed, $leaf_latches added"
