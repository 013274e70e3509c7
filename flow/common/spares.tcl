set block [ord::get_db_block]
set database [ord::get_db]
set units [$block getDefUnits]

# GROUP CONTENTS
# Each entry is a name, a cell and the tie that holds its inputs. The flop
# is clocked by the level's first clock port and joins no scan chain.
set spare_members {
  tie_low  TIELOx1_ASAP7_75t_R  {}
  inv_0    INVx2_ASAP7_75t_R    low
  inv_1    INVx2_ASAP7_75t_R    low
  nand_0   NAND2x1_ASAP7_75t_R  high
  nand_1   NAND2x1_ASAP7_75t_R  high
  nor_0    NOR2x1_ASAP7_75t_R   low
  nor_1    NOR2x1_ASAP7_75t_R   low
  mux      AO22x1_ASAP7_75t_R   low
  flop     SDFHx1_ASAP7_75t_R   low
  tie_high TIEHIx1_ASAP7_75t_R  {}
}
set group_width 0
foreach {member cell tie} $spare_members {
  set master [$database findMaster $cell]
  if {$master eq "NULL"} {
    error "SPARES: no cell $cell"
  }
  incr group_width [$master getWidth]
}

set spare_clock [[$block findBTerm [lindex $clock_ports 0]] getNet]
if {$spare_clock eq "NULL"} {
  error "SPARES: clock port [lindex $clock_ports 0] has no net"
}

# AREAS
# A level that fences its cells keeps its spares in the fences, where its
# logic stands. Otherwise the groups cover the whole core.
set areas {}
foreach region [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getRegions]] {
  foreach box [$region getBoundaries] {
    lappend areas [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $areas] == 0} {
  set core [$block getCoreArea]
  set areas [list [list {} [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
}

# OBSTACLES BY ROW
# Fixed cells (taps among them) and hard placement blockages. Rows are
# already cut around macros and their halos.
set row_height 0
array unset rows_at
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows_at([$box yMin]) $row
  set row_height [expr {max($row_height, [$box yMax] - [$box yMin])}]
}
set row_ys [lsort -integer [array names rows_at]]

array unset obstacles_at
proc add_obstacle {x_low y_low x_high y_high} {
  global row_ys row_height obstacles_at
  foreach y $row_ys {
    if {$y < $y_high && $y + $row_height > $y_low} {
      lappend obstacles_at($y) [list $x_low $x_high]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# FREE SITES
# The nearest run of free sites on one row, inside the area, that holds a
# whole group, within half a pitch (and at least four rows) of the anchor.
proc free_span {anchor_x anchor_y x_low y_low x_high y_high reach} {
  global rows_at row_ys row_height obstacles_at group_width
  set best {}
  set best_distance $reach
  foreach y $row_ys {
    if {$y < $y_low || $y + $row_height > $y_high || abs($y + $row_height / 2 - $anchor_y) >= $best_distance} {
      continue
    }
    set blocked [expr {[info exists obstacles_at($y)] ? [lsort -integer -index 0 $obstacles_at($y)] : {}}]
    foreach row $rows_at($y) {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set origin [$box xMin]
      set left [expr {max($origin, $x_low)}]
      set right [expr {min([$box xMax], $x_high)}]
      set gaps {}
      set start $left
      foreach obstacle $blocked {
        lassign $obstacle low high
        if {$high <= $start || $low >= $right} {
          continue
        }
        lappend gaps [list $start $low]
        set start [expr {max($start, $high)}]
      }
      lappend gaps [list $start $right]
      foreach gap $gaps {
        lassign $gap low high
        set low [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
        set high [expr {$high - $group_width}]
        if {$high < $low} {
          continue
        }
        set x [expr {$anchor_x - $group_width / 2}]
        set x [expr {min(max($x, $low), $high)}]
        set x [expr {$origin + (($x - $origin) / $site) * $site}]
        if {$x < $low} {
          incr x $site
        }
        if {$x > $high} {
          continue
        }
        set distance [expr {abs($x + $group_width / 2 - $anchor_x) + abs($y + $row_height / 2 - $anchor_y)}]
        if {$distance < $best_distance} {
          set best [list $x $y [$row getOrient]]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# GROUPS
# Anchors stand at the centres of a grid of about one pitch in each area,
# from south-west to north-east, at least one to an area.
set pitch [expr {round($spare_pitch * $units)}]
set group_count 0
set skipped 0
set report [open $::env(FLOW_DIR)/spares.rpt w]
puts $report [format "%-10s %9s %9s  %s" group x_um y_um area]
foreach area $areas {
  lassign $area region_name x_low y_low x_high y_high
  set columns [expr {max(1, round(double($x_high - $x_low) / $pitch))}]
  set lines [expr {max(1, round(double($y_high - $y_low) / $pitch))}]
  set step_x [expr {double($x_high - $x_low) / $columns}]
  set step_y [expr {double($y_high - $y_low) / $lines}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set anchor_x [expr {round($x_low + ($column + 0.5) * $step_x)}]
      set anchor_y [expr {round($y_low + ($line + 0.5) * $step_y)}]
      set span [free_span $anchor_x $anchor_y $x_low $y_low $x_high $y_high [expr {max($pitch / 2, 4 * $row_height)}]]
      if {[llength $span] == 0} {
        incr skipped
        continue
      }
      lassign $span x y orient

      # cells side by side, inputs tied
      set group "spare_$group_count"
      set ties [dict create]
      foreach kind {low high} {
        dict set ties $kind [odb::dbNet_create $block ${group}_$kind]
      }
      set members {}
      foreach {member cell tie} $spare_members {
        set inst [odb::dbInst_create $block [$database findMaster $cell] ${group}_$member]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        incr x [[$inst getMaster] getWidth]
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[$iterm isInputSignal] && $pin eq "CLK"} {
            $iterm connect $spare_clock
          } elseif {[$iterm isInputSignal]} {
            $iterm connect [dict get $ties $tie]
          }
        }
        lappend members $inst
      }
      [[$block findInst ${group}_tie_low] findITerm L] connect [dict get $ties low]
      [[$block findInst ${group}_tie_high] findITerm H] connect [dict get $ties high]

      # Repair and resizing leave the gates and ties alone. The flop stays
      # free, because the tree builder must connect its clock pin.
      foreach inst $members {
        if {![string match *_flop [$inst getName]]} {
          $inst setDoNotTouch 1
        }
      }
      dict for {kind net} $ties {
        $net setDoNotTouch 1
      }
      if {$region_name ne ""} {
        set fence [$block findGroup $region_name]
        foreach inst $members {
          $fence addInst $inst
        }
      }
      foreach inst $members {
        set box [$inst getBBox]
        add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }

      puts $report [format "%-10s %9.2f %9.2f  %s" $group [expr {double([lindex $span 0]) / $units}] \
                      [expr {double($y) / $units}] [expr {$region_name eq "" ? "core" : $region_name}]]
      incr group_count
    }
  }
}
close $report
if {[llength [$block getGlobalConnects]] > 0} {
  global_connect
}
if {$group_count == 0} {
  error "SPARES: no group found room in [$block getName]"
}
puts "SPARES: $group_count groups of [expr {[llength $spare_members] / 3}] cells in [$block getName], $skipped anchors without room"
