# REGIONS
# Long single-cycle paths between the slices and the logic below the hub are
# cut by registers in the RTL, which only helps where the placer puts them.
# Wire length alone leaves a register anywhere on the line between its two
# ends, so both ends are held here. Every region is a fence.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {round($partition_halo * [$block getDefUnits])}]
set transport_depth [expr {round(16.0 * [$block getDefUnits])}]

proc partition_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc overlaps {first second} {
  lassign $first x_low y_low x_high y_high
  lassign $second other_x_low other_y_low other_x_high other_y_high
  return [expr {$x_low < $other_x_high && $other_x_low < $x_high && $y_low < $other_y_high && $other_y_low < $y_high}]
}

# Fences must not overlap, because a cell could then be held in neither.
set fenced {}
proc keep_in_box {name instances box} {
  global fenced
  lassign $box x_low y_low x_high y_high
  if {$x_low >= $x_high || $y_low >= $y_high} {
    error "REGIONS: $name has no room"
  }
  foreach other $fenced {
    if {[overlaps $box $other]} {
      error "REGIONS: $name overlaps another region"
    }
  }
  lappend fenced $box
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  set microns [lmap value $box {format %.2f [expr {double($value) / [$block getDefUnits]}]}]
  puts "REGIONS: $name holds [llength $instances] cells in $microns"
}

# A cell whose outputs go back to the register alone, such as the multiplexer
# of a load enable.
proc feeds_only {cell inst} {
  foreach output [$cell getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
        return 0
      }
    }
    if {[llength [[$output getNet] getBTerms]] > 0} {
      return 0
    }
  }
  return 1
}

# Partition input pins that a register's output reaches through buffers and
# inverters alone, or nothing if it reaches anything else. Its own scan input,
# which holds its output until the chains are stitched, and its own load
# enable do not count.
proc driven_partition_pins {inst} {
  set pins {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[llength [$net getBTerms]] > 0} {
      return {}
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $inst || [feeds_only [$iterm getInst] $inst]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        lappend pins $iterm
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      } else {
        return {}
      }
    }
  }
  return $pins
}

proc is_control {inst} {
  return [regexp {^u_(miss_arbiter|fill_receiver|fill_sequencer|clock_gating)\.} [$inst getName]]
}

proc pin_edge {iterm} {
  set outline [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set distances [list [expr {abs($x - [$outline xMin])}] west [expr {abs($x - [$outline xMax])}] east \
                   [expr {abs($y - [$outline yMin])}] south [expr {abs($y - [$outline yMax])}] north]
  return [lindex [lsort -real -stride 2 -index 0 $distances] 1]
}

proc pin_span {pins} {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc clip_to_core {box} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $box x_low y_low x_high y_high
  return [list [expr {max($x_low, [$core xMin])}] [expr {max($y_low, [$core yMin])}] \
            [expr {min($x_high, [$core xMax])}] [expr {min($y_high, [$core yMax])}]]
}

# TRANSPORT REGISTERS
# A register whose output reaches partition inputs alone is a transport
# register. Those that feed one partition edge share a strip along it, as
# long as the span of their pins and one strip deep, and at least square.
set transport {}
set face_members [dict create]
set face_pins [dict create]
set shared_members [dict create]
set shared_pins [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set pins [driven_partition_pins $inst]
  if {[llength $pins] == 0} {
    continue
  }
  lappend transport $inst
  set faces [lsort -unique [lmap iterm $pins {list [[$iterm getInst] getName] [pin_edge $iterm]}]]
  if {[llength $faces] == 1} {
    dict lappend face_members [lindex $faces 0] $inst
    dict lappend face_pins [lindex $faces 0] {*}$pins
  } else {
    set partitions [lsort -unique [lmap iterm $pins {[$iterm getInst] getName}]]
    dict lappend shared_members $partitions $inst
    dict lappend shared_pins $partitions {*}$pins
  }
}

# A register outside the control units that loads the same data as a
# transport register is its copy for other logic, and stands beside it.
proc data_net {inst} {
  set iterm [$inst findITerm D]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

set face_of_data [dict create]
dict for {face instances} $face_members {
  foreach inst $instances {
    dict set face_of_data [data_net $inst] $face
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^S?DFF|^SDF} [[$inst getMaster] getName]] || $inst in $transport || [is_control $inst]} {
    continue
  }
  set net [data_net $inst]
  if {$net ne "NULL" && [dict exists $face_of_data $net]} {
    dict lappend face_members [dict get $face_of_data $net] $inst
    lappend transport $inst
  }
}

dict for {face instances} $face_members {
  lassign $face name edge
  set outline [[$block findInst $name] getBBox]
  lassign [pin_span [dict get $face_pins $face]] x_low y_low x_high y_high
  set x_middle [expr {($x_low + $x_high) / 2}]
  set y_middle [expr {($y_low + $y_high) / 2}]
  set x_low [expr {min($x_low, $x_middle - $transport_depth / 2)}]
  set x_high [expr {max($x_high, $x_middle + $transport_depth / 2)}]
  set y_low [expr {min($y_low, $y_middle - $transport_depth / 2)}]
  set y_high [expr {max($y_high, $y_middle + $transport_depth / 2)}]
  switch $edge {
    east {set box [list [expr {[$outline xMax] + $halo}] $y_low [expr {[$outline xMax] + $halo + $transport_depth}] $y_high]}
    west {set box [list [expr {[$outline xMin] - $halo - $transport_depth}] $y_low [expr {[$outline xMin] - $halo}] $y_high]}
    north {set box [list $x_low [expr {[$outline yMax] + $halo}] $x_high [expr {[$outline yMax] + $halo + $transport_depth}]]}
    south {set box [list $x_low [expr {[$outline yMin] - $halo - $transport_depth}] $x_high [expr {[$outline yMin] - $halo}]]}
  }
  keep_in_box transport_${name}_$edge $instances [clip_to_core $box]
}

# CONTROL UNITS
# The miss arbiter, the fill receiver and sequencer and the root gates stand
# below the hub, where the fill and miss pins land, clear of the transport
# strips of the south slices and of the hub. Only their registers keep their
# names in the netlist, and the logic between them follows.
set hub [[$block findInst u_dist] getBBox]
set west [$core xMin]
set east [$core xMax]
foreach partition [partition_instances] {
  set outline [$partition getBBox]
  if {[$outline yMin] > [$hub yMin] || $partition eq [$block findInst u_dist]} {
    continue
  }
  if {[$outline xMax] <= [$hub xMin]} {
    set west [expr {max($west, [$outline xMax] + $halo + $transport_depth)}]
  } elseif {[$outline xMin] >= [$hub xMax]} {
    set east [expr {min($east, [$outline xMin] - $halo - $transport_depth)}]
  }
}
set control_box [list $west [$core yMin] $east [expr {[$hub yMin] - $halo - $transport_depth}]]
set control {}
foreach inst [$block getInsts] {
  if {[is_control $inst] && $inst ni $transport} {
    lappend control $inst
  }
}

# SHARED TRANSPORT REGISTERS
# Registers that feed the same partitions join the control units when the
# middle of their pins lies among them. Elsewhere they are left to the placer,
# which sets them between their source and their pins better than a box at
# the pins did, where the wire from the source took the whole cycle.
dict for {partitions instances} $shared_members {
  lassign [pin_span [dict get $shared_pins $partitions]] x_low y_low x_high y_high
  set x [expr {($x_low + $x_high) / 2}]
  set y [expr {($y_low + $y_high) / 2}]
  set box [list [expr {$x - $transport_depth / 2}] [expr {$y - $transport_depth / 2}] \
              [expr {$x + $transport_depth / 2}] [expr {$y + $transport_depth / 2}]]
  if {[overlaps $box $control_box]} {
    lappend control {*}$instances
  }
}

keep_in_box control $control $control_box

# RESET
# The register that feeds every partition, the partitions' reset
# synchronizer, stands in the band beside the hub's west edge, the free top
# area nearest the middle of the die, on the side where the reset pins enter.
# Its first stage joins it.
proc reached_partitions {inst} {
  set reached {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        lappend reached [[$iterm getInst] getName]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $reached]
}

set partition_names [lsort [lmap partition [partition_instances] {$partition getName}]]
set band_low [$core yMin]
set band_high [$core yMax]
foreach partition [partition_instances] {
  set outline [$partition getBBox]
  if {$partition eq [$block findInst u_dist]} {
    continue
  }
  if {[$outline yMax] <= ([$hub yMin] + [$hub yMax]) / 2} {
    set band_low [expr {max($band_low, [$outline yMax] + $halo)}]
  } else {
    set band_high [expr {min($band_high, [$outline yMin] - $halo)}]
  }
}
set band_middle [expr {($band_low + $band_high) / 2}]
set reset {}
foreach inst [$block getInsts] {
  if {[regexp {^S?DFF|^SDF} [[$inst getMaster] getName]] && [reached_partitions $inst] eq $partition_names} {
    lappend reset $inst
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL" && [regexp {^S?DFF|^SDF} [[[$driver getInst] getMaster] getName]]} {
      lappend reset [$driver getInst]
    }
  }
}
if {[llength $reset] > 0} {
  keep_in_box reset $reset [list [expr {[$hub xMin] - $halo - $transport_depth}] [expr {$band_middle - $transport_depth / 2}] \
                               [expr {[$hub xMin] - $halo}] [expr {$band_middle + $transport_depth / 2}]]
}
