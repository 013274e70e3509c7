set design $::env(DESIGN)
set out $::env(HANDOFF_DIR)
read_db $::env(FLOW_DIR)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc microns {value} {
  global dbu
  format %.4f [expr {double($value) / $dbu}]
}

# ABSTRACT
# Every layer that the block uses is blocked over the die.
set abstract $out/$design.abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set stream [open $abstract]
set abstract_lines [split [read $stream] \n]
close $stream

# SUPPLY PINS
# The abstract gives the supplies at most their M9 pins. The chip meets the
# block's mesh on the M8 and M9 straps, so each supply pin is written again
# from the stripes of the power grid, clipped to the die.
set supply_layers {M8 M9}
set supply_text {}
foreach {net_name use} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "HANDOFF: no supply net $net_name"
  }
  foreach layer $supply_layers {
    set rects($layer) {}
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers} continue
      set x0 [expr {max([$box xMin], [lindex $die_box 0])}]
      set y0 [expr {max([$box yMin], [lindex $die_box 1])}]
      set x1 [expr {min([$box xMax], [lindex $die_box 2])}]
      set y1 [expr {min([$box yMax], [lindex $die_box 3])}]
      if {$x1 <= $x0 || $y1 <= $y0} continue
      lappend rects($layer) "        RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
    }
  }
  lappend supply_text "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  foreach layer $supply_layers {
    if {[llength $rects($layer)] == 0} {
      error "HANDOFF: $net_name has no stripe on $layer"
    }
    lappend supply_text "      LAYER $layer ;" {*}$rects($layer)
    puts "HANDOFF: $net_name [llength $rects($layer)] stripes on $layer"
  }
  lappend supply_text "    END" "  END $net_name"
}

# MERGE
# The abstract's own supply pins and its blockages on the supply layers are
# dropped, and the supply pins go in ahead of the blockages. The blockages
# are clipped to the die, because the bloat reaches shapes that stand a few
# nanometres past its edge, which an abutting block would then see.
set die_microns [lmap value $die_box {expr {double($value) / $dbu}}]
set lef_lines {}
set skip_pin 0
set skip_layer 0
set in_obs 0
foreach line $abstract_lines {
  if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line]} {
    set skip_pin 1
  }
  if {$skip_pin} {
    if {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
      set skip_pin 0
    }
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    lappend lef_lines {*}$supply_text
    set in_obs 1
    set supply_text {}
  }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip_layer [expr {$layer in $supply_layers}]
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip_layer 0
  }
  if {$skip_layer} continue
  if {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    lassign $die_microns die_x0 die_y0 die_x1 die_y1
    set line [format "%sRECT  %s %s %s %s ;" $indent [expr {max($x0, $die_x0)}] [expr {max($y0, $die_y0)}] \
      [expr {min($x1, $die_x1)}] [expr {min($y1, $die_y1)}]]
  }
  if {[regexp "^END $design\\s*$" $line] && [llength $supply_text]} {
    lappend lef_lines {*}$supply_text
    set supply_text {}
  }
  lappend lef_lines $line
}
set stream [open $out/$design.lef w]
puts -nonewline $stream [join $lef_lines \n]
close $stream
file delete $abstract

# PIN FILE
# One row a pin shape, with its centre, in microns.
proc pin_edge {box} {
  global die_box
  lassign $die_box die_x0 die_y0 die_x1 die_y1
  set edges {}
  if {[$box xMin] <= $die_x0} { lappend edges west }
  if {[$box xMax] >= $die_x1} { lappend edges east }
  if {[$box yMin] <= $die_y0} { lappend edges south }
  if {[$box yMax] >= $die_y1} { lappend edges north }
  if {[llength $edges] != 1} {
    return none
  }
  return [lindex $edges 0]
}

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    error "HANDOFF: port $name has no pin"
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      lappend rows [join [list $name $direction [pin_edge $box] $layer $x $y \
        [microns [$box getDX]] [microns [$box getDY]]] ,]
    }
  }
}
set stream [open $out/$design.pins.csv w]
puts $stream "name,direction,edge,layer,x,y,width,height"
puts $stream [join [lsort -dictionary $rows] \n]
close $stream
puts "HANDOFF: [llength $rows] pin shapes of [llength [$block getBTerms]] ports written"
