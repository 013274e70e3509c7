set previous_stage 4_pdn
source $::env(FLOW_COMMON)/open.tcl

# ABSTRACT
# Every layer that the partition uses is blocked over its whole area, so the
# top routes over it on M7 and above only.
set lef_path $::env(ABSTRACT_DIR)/$::env(DESIGN).lef
write_abstract_lef -bloat_occupied_layers $lef_path.whole

# SUPPLY PIN SHAPES
# The partition takes its current from each M6 supply strap through the vias
# down to its own M5 straps of the same net. Each M6 pin shape is therefore
# written as one shape for each of those M5 straps, cut halfway between
# neighbouring straps, so that the middle of every shape is a point where the
# partition draws current. The shapes of a strap abut, and together they are
# the strap itself: the metal does not change, only how the pin describes it.
set block [ord::get_db_block]
set units [$block getDefUnits]
foreach supply {VDD VSS} {
  set xs {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5" && [$sbox getWireShapeType] eq "STRIPE"
          && [$sbox yMax] - [$sbox yMin] > [$sbox xMax] - [$sbox xMin]} {
        lappend xs [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      }
    }
  }
  set strap_xs($supply) [lsort -integer -unique $xs]
  if {[llength $strap_xs($supply)] < 2} {
    error "ABSTRACT: $supply has [llength $strap_xs($supply)] upright M5 straps"
  }
}

set stream [open $lef_path.whole]
set lines [split [read $stream] \n]
close $stream
set pin ""
set layer ""
set written {}
array set split_count {VDD 0 VSS 0}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {set pin [lindex $words 1]}
    LAYER {set layer [lindex $words 1]}
    END {if {[lindex $words 1] eq $pin} {set pin ""}}
  }
  if {[lindex $words 0] ne "RECT" || $layer ne "M6" || ![info exists strap_xs($pin)]} {
    lappend written $line
    continue
  }
  if {[llength $words] != 6 || [lindex $words 5] ne ";"} {
    error "ABSTRACT: unread pin shape in $pin: $line"
  }
  lassign [lmap value [lrange $words 1 4] {expr {round($value * $units)}}] x_low y_low x_high y_high
  set centres [lmap x $strap_xs($pin) {expr {$x > $x_low && $x < $x_high ? $x : [continue]}}]
  if {[llength $centres] == 0} {
    error "ABSTRACT: no M5 strap of $pin under its M6 pin shape $line"
  }
  set cuts [list $x_low]
  foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
    lappend cuts [expr {($left + $right) / 2}]
  }
  lappend cuts $x_high
  set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
  foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
    lappend written [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent \
      [expr {double($left) / $units}] [expr {double($y_low) / $units}] \
      [expr {double($right) / $units}] [expr {double($y_high) / $units}]]
    incr split_count($pin)
  }
}
foreach supply {VDD VSS} {
  if {$split_count($supply) == 0} {
    error "ABSTRACT: no M6 shape of $supply was found in the abstract"
  }
  puts "ABSTRACT: $supply M6 pin written as $split_count($supply) shapes over [llength $strap_xs($supply)] M5 straps"
}
set stream [open $lef_path.partial w]
puts -nonewline $stream [join $written \n]
close $stream
file rename -force $lef_path.partial $lef_path
file delete $lef_path.whole
