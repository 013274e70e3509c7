# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own and clock them
# well before the flops. Their clock pins are taken off the clock net before
# the tree is built. Afterwards each SRAM gets a copy of the nearest leaf
# buffer of the register tree, driven from that leaf's parent net, so that it
# shares the flops' latency. A leaf buffer would slow its flops' edges with
# the SRAM's 25 fF clock pin.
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
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves [[$iterm getInst] getName] [list [$iterm getInst] [iterm_center $iterm]]
      }
    }
  }
  if {[dict size $leaves] == 0} {
    error "MACRO CLOCKS: no leaf of the register tree found"
  }

  set count 0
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
    set parent [[$best findITerm A] getNet]

    # own copy of the leaf buffer beside the SRAM clock pin
    set buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_$count"]
    set net [odb::dbNet_create $block "sram_clock_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "MACRO CLOCKS: %s/%s by %s from %s, %.1f um from the nearest leaf" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [[$best getMaster] getName] [$parent getName] \
      [expr {$best_distance / double([$block getDefUnits])}]]
    incr count
  }
  if {[llength [$block getGlobalConnects]] > 0} {
    global_connect
  }
}
