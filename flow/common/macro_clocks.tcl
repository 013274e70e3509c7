# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own and clock them
# well before the flops. Their clock pins are taken off the clock net before
# the tree is built and joined afterwards to the nearest leaf of the
# register tree, so that they share the flops' latency.
proc detach_macro_clocks {pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "MACRO CLOCKS: [$inst getName] has no connected pin $pin_name"
    }
    lappend detached $iterm
    $iterm disconnect
  }
  if {[llength $detached] == 0} {
    error "MACRO CLOCKS: no SRAM found"
  }
  puts "MACRO CLOCKS: [llength $detached] SRAM clock pins taken off the clock net"
  return $detached
}

proc iterm_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]

  # leaf buffers: drivers of nets that reach register clock pins
  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves [$net getName] [list $net [iterm_center $iterm]]
      }
    }
  }
  if {[dict size $leaves] == 0} {
    error "MACRO CLOCKS: no leaf of the register tree found"
  }

  foreach iterm $detached {
    lassign [iterm_center $iterm] pin_x pin_y
    set best ""
    set best_distance ""
    dict for {name leaf} $leaves {
      lassign [lindex $leaf 1] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [lindex $leaf 0]
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts [format "MACRO CLOCKS: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDefUnits])}]]
  }
}
