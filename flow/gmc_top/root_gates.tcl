# ROOT GATES
# The five root gates stand side by side at the top of the control region
# below the hub, centred between the slices' clock pins, where the gated
# clocks to the hub and the slices leave through the channels beside it.
proc root_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] != $::root_gate_count} {
    error "ROOT GATES: expected $::root_gate_count clock gates, found [llength $gates]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

proc place_root_gates {} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set row_height [expr {round(0.27 * $units)}]
  set xs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "gmc_slice"} {
      lassign [[$inst findITerm clk] getAvgXY] found x y
      lappend xs $x
    }
  }
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]

  # top row of the control region, which ends below the hub's south strip
  set region [$block findRegion control]
  if {$region eq "NULL"} {
    error "ROOT GATES: no control region"
  }
  set box [lindex [$region getBoundaries] 0]
  set y [expr {[$box yMax] - 2 * $row_height}]

  set gates [root_gates]
  set gap [expr {round($::root_gate_gap * $units)}]
  set width 0
  foreach gate $gates {
    incr width [expr {[[$gate getMaster] getWidth] + $gap}]
  }
  set x [expr {round($middle - $width / 2)}]
  foreach gate $gates {
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr x [expr {[[$gate getMaster] getWidth] + $gap}]
    puts [format "ROOT GATES: %s at %.2f %.2f" [$gate getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
}

# ENABLE LOGIC
# The registers and gates that form the root gates' enables are moved beside
# the gates and held in the control region. The port-valid copies would
# otherwise stand beside the port input registers at the hub's far edges,
# and their wire round the hub would come on top of the early clock at the
# gates.
proc enable_cone {} {
  set cone {}
  set frontier {}
  foreach gate [root_gates] {
    lappend frontier [[$gate findITerm ENA] getNet]
  }
  set seen {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || $inst in $cone} {
        continue
      }
      lappend cone $inst
      if {[$master isSequential]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend frontier [$input getNet]
        }
      }
    }
  }
  return $cone
}

proc place_enable_logic {} {
  set block [ord::get_db_block]
  set control [$block findGroup control]
  set gates [root_gates]
  set first [lindex $gates 0]
  set last [lindex $gates end]
  set x [expr {([[$first getBBox] xMin] + [[$last getBBox] xMax]) / 2}]
  set y [[$first getBBox] yMin]
  set moved 0
  set registers 0
  foreach inst [enable_cone] {
    set group [$inst getGroup]
    if {$group ne "NULL" && $group ne $control} {
      $group removeInst $inst
    }
    if {$group ne $control} {
      $control addInst $inst
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
    if {[[$inst getMaster] isSequential]} {
      incr registers
    }
  }
  puts "ENABLE LOGIC: $moved cells, $registers of them registers, moved beside the root gates"
}

# GATING CHECK
# Setup of each gate's enable against the clock at the gate at the slow
# corner, and hold at the fast corner, kept beside the stage's database.
proc report_gating {stage} {
  set file $::env(FLOW_DIR)/${stage}_gating.rpt
  set lines {}
  foreach gate [root_gates] {
    set pin [get_pins [$gate getName]/ENA]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
    lappend lines [format "%s gating %-45s setup slow %7.1f ps  hold fast %7.1f ps" $stage [$gate getName] $setup $hold]
  }
  set stream [open $file w]
  foreach line $lines {
    puts $line
    puts $stream $line
  }
  close $stream
  foreach gate [root_gates] {
    report_checks -to [get_pins [$gate getName]/ENA] -path_delay max -corner slow -digits 1 >> $file
  }
  report_checks -to [get_pins [lmap gate [root_gates] {string cat [$gate getName] /ENA}]] \
    -path_delay min -corner fast -digits 1 >> $file
}

# SCAN ENABLE TREE
# Every net from the scan enable port to the scan flops must be buffered
# down to a fanout that the shift clock can meet.
proc check_scan_enable_tree {limit} {
  set block [ord::get_db_block]
  set frontier [list [[$block findBTerm scan_en] getNet]]
  set largest 0
  set nets 0
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    incr nets
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  puts "SCAN ENABLE: $nets nets, largest fanout $largest"
  if {$largest > $limit} {
    error "SCAN ENABLE: a net of the scan enable tree drives $largest loads, over $limit"
  }
}
