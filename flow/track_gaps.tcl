# Empty tracks on the top signal layer across the lowest row of blocks, and
# the lower vertical layers closed beside them

# Over a lower lane the upper lanes' nets run straight on the top signal
# layer, which no other layer can relieve there. A net with a wire on the
# track at either side read most of its load as coupling, and 375 of the 486
# such nets broke the slew limit in release-4's sign-off, against 62 of the
# 4,309 with one such neighbour or none. A blockage on every third track
# leaves the tracks in pairs, so no net lies between two others. The tracks
# within one and a half pitches of each clock pin of the row above stay open
# for the clock's wider spacing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# A blockage as wide as a wire takes the neighbouring tracks too in the
# global route's count, so it is drawn narrower.
set half_width [expr {round(0.005 * $dbu)}]

set lowest {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lowest [[$inst getBBox] yMin]
  }
}
set lowest [tcl::mathfunc::min {*}$lowest]

# the row's blocks and the clock pins above them
set spans {}
set clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] == $lowest} {
    lappend spans [list [$box xMin] [$box xMax]]
    set bottom [$box yMin]
    set top [$box yMax]
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set pin [$iterm getBBox]
      lappend clock_pins [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
  }
}
# The margins between the core and the die's edges carry these nets too.
set die [$block getDieArea]

set count 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] ne $top_signal_layer} continue
  set pitch [$layer getPitch]
  set index 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    incr index
    if {$index % $free_track_every != 0} continue
    if {$x - $half_width < [$die xMin] || $x + $half_width > [$die xMax]} continue
    set near_clock 0
    foreach pin $clock_pins {
      if {abs($x - $pin) <= 1.5 * $pitch} {
        set near_clock 1
      }
    }
    if {$near_clock} continue
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] $bottom [expr {$x + $half_width}] $top
    incr count
  }
}
puts "Track gaps: $count blocked tracks across the lowest blocks"

# The lower vertical layers beside the lowest blocks are closed over the
# blocks' height, so that the nets of the row above take the top signal
# layer in the channels and at the die's edges too. On M5, whose resistance
# is half as high again, 56 of the 143 nets with over 50 um there broke the
# slew limit in sign-off, against 8 of the other 5,033 (trial main25c).
set edges [list [$die xMin]]
foreach span [lsort -integer -index 0 $spans] {
  lappend edges [lindex $span 0] [lindex $span 1]
}
lappend edges [$die xMax]
set closed 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"} continue
  set level [$layer getRoutingLevel]
  if {$level < [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]} continue
  if {$level >= [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} continue
  foreach {left right} $edges {
    if {$right > $left} {
      odb::dbObstruction_create $block $layer $left $bottom $right $top
      incr closed
    }
  }
}
puts "Track gaps: $closed channels closed on the lower vertical layers"
