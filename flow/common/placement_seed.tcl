# PLACEMENT FROM REVISION A
# A partition of revision B takes revision A's placement, stretched to B's
# narrower die and legalized, in place of a global placement of its own, so
# that the scan chains that B takes over from A stay as short as A's. Every
# cell must have a place in A's placement.
set stream [open $::env(PLACEMENT_SEED_DEF)]
set seed_text [read $stream]
close $stream
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $seed_text -> seed_low_x seed_low_y seed_high_x seed_high_y]} {
  error "PLACEMENT SEED: no DIEAREA in $::env(PLACEMENT_SEED_DEF)"
}
set die [[ord::get_db_block] getDieArea]
set stretch [expr {double([$die xMax] - [$die xMin]) / ($seed_high_x - $seed_low_x)}]
set block [ord::get_db_block]
set seeded 0
set missing 0
foreach line [split $seed_text \n] {
  if {![regexp {^\s*- (\S+) \S+ .*\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)} $line -> name x y orient]} {
    continue
  }
  set inst [$block findInst [string map {\\ {}} $name]]
  if {$inst eq "NULL" || [$inst isFixed]} {
    incr missing
    continue
  }
  $inst setLocation [expr {[$die xMin] + round(($x - $seed_low_x) * $stretch)}] [expr {[$die yMin] + $y - $seed_low_y}]
  $inst setPlacementStatus PLACED
  incr seeded
}
puts "PLACEMENT SEED: $seeded cells from $::env(PLACEMENT_SEED_DEF), stretched by [format %.4f $stretch], $missing not here"

# Buffers that A's timing-driven placement took out have no place there, and
# go to the middle of the placed cells and pins that they connect, in rounds
# along chains of such buffers.
proc neighbour_locations {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lappend points [$neighbour getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if {[$bterm getFirstPinPlacementStatus] ne "NONE" && $box ne "NULL"} {
        lappend points [list [$box xMin] [$box yMin]]
      }
    }
  }
  return $points
}

set unplaced [lmap inst [$block getInsts] {expr {[$inst isPlaced] ? [continue] : $inst}}]
set seeded_late [llength $unplaced]
while {[llength $unplaced] > 0} {
  set waiting {}
  foreach inst $unplaced {
    set points [neighbour_locations $inst]
    if {[llength $points] == 0} {
      lappend waiting $inst
      continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "PLACEMENT SEED: [llength $waiting] cells such as [[lindex $waiting 0] getName] have no place in $::env(PLACEMENT_SEED_DEF) and no placed neighbour"
  }
  set unplaced $waiting
}
puts "PLACEMENT SEED: $seeded_late cells placed among their neighbours"
detailed_placement
