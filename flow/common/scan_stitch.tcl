set block [ord::get_db_block]
set database [ord::get_db]
set design [$block getName]

# CHAIN PLAN
# Scan port bits of each clock, from the specification's chain counts. The
# top's bits 39 to 0 belong to the partitions and only pass through it.
if {![info exists scan_chains]} {
  if {$design eq "gmc_top"} {
    set scan_chains {clk {40 41 42 43} reg_clk {44}}
  } else {
    set scan_chains {clk {0 1 2 3 4 5 6 7}}
  }
}
set synchronizer_first_stages {*_sync.meta*}
set scan_out_buffer BUFx2_ASAP7_75t_R

# NETLIST WALKS
proc clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "[$bterm getName] inverted" : [$bterm getName]}]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB|INV|ICG)} $master kind]} {
      set input [$driver findITerm [expr {$kind eq "ICG" ? "CLK" : "A"}]]
      if {$kind eq "INV"} {
        set inverted [expr {!$inverted}]
      }
      set net [$input getNet]
      if {$net eq "NULL"} {
        return "undriven"
      }
    } else {
      return "cell $master"
    }
  }
  return "too deep"
}

# Follows a first stage's output through buffers and inverters to the flops
# it feeds, skipping scan inputs.
proc synchronizer_partners {first} {
  set partners {}
  set frontier [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
          if {$pin eq "D"} {
            lappend partners $inst
          }
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend partners "logic"
        }
      }
    }
    set frontier $next
  }
  return $partners
}

# Placement may already have buffered a port's net, so the walks from the
# top's pass-through ports to the partitions step over buffers.
proc buffered_load {net} {
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return NULL
    }
    set load [lindex $loads 0]
    if {![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
      return $load
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc buffered_driver {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# Removes a cell and then every buffer, inverter or tie cell that fed only it.
proc remove_with_dead_fanin {inst} {
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && [regexp {^(BUF|HB|INV|TIE)} [[[$driver getInst] getMaster] getName]]} {
      remove_with_dead_fanin [$driver getInst]
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc port_center {bterm fallback} {
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || $box eq "NULL"} {
    return $fallback
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# SCAN FLOPS BY CLOCK
set die [$block getDieArea]
set die_low_x [$die xMin]
set die_low_y [$die yMin]
set die_high_x [$die xMax]
set die_high_y [$die yMax]
set die_center [list [expr {($die_low_x + $die_high_x) / 2.0}] [expr {($die_low_y + $die_high_y) / 2.0}]]
array unset flops_of
array unset domain
set problems {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend problems "[$inst getName] ($master) cannot join a rising-edge chain"
    continue
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $clock]} {
    lappend problems "[$inst getName] is clocked by $clock, which has no chain"
    continue
  }
  set domain([$inst getName]) $clock
  lappend flops_of($clock) $inst
}

# PORTS
# Planned bits must be free. The others must join the same bit of one
# partition's scan_in and scan_out.
set planned {}
set passing {}
dict for {clock bits} $scan_chains {
  lappend planned {*}$bits
}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set in_net [$bterm getNet]
  set out_port [$block findBTerm "scan_out\[$bit\]"]
  if {$out_port eq "NULL"} {
    lappend problems "scan_in\[$bit\] has no scan_out"
    continue
  }
  set loads {}
  if {$in_net ne "NULL"} {
    set loads [$in_net getITerms]
  }
  if {[lsearch -exact $planned $bit] >= 0} {
    if {[llength $loads] > 0} {
      lappend problems "scan_in\[$bit\] already has loads"
    }
    set driver [buffered_driver [$out_port getNet]]
    if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      lappend problems "scan_out\[$bit\] is driven by [[$driver getInst] getName], not by a tie cell"
    }
    continue
  }
  set passed 0
  set load [buffered_load $in_net]
  set driver [buffered_driver [$out_port getNet]]
  if {$load ne "NULL" && $driver ne "NULL"} {
    set partition [$load getInst]
    if {[[$partition getMaster] isBlock] && [$driver getInst] eq $partition
        && [regexp {^scan_in\[([0-9]+)\]$} [[$load getMTerm] getName] -> inner]
        && [[$driver getMTerm] getName] eq "scan_out\[$inner\]"} {
      set passed 1
      lappend passing [list $bit [$partition getName] $inner]
    }
  }
  if {!$passed} {
    lappend problems "scan_in\[$bit\] and scan_out\[$bit\] do not meet one partition chain"
  }
}
set passing [lsort -integer -index 0 $passing]
array unset passing_bits
foreach entry $passing {
  lappend passing_bits([lindex $entry 1]) [lindex $entry 0]
}
foreach partition [lsort [array names passing_bits]] {
  puts "SCAN PORTS: bits [join $passing_bits($partition) { }] pass through the chains of $partition"
}

# SYNCHRONIZERS
# A first stage goes right before its own second stage, so that it feeds
# nothing else, and where possible at the head of a chain, where it shifts
# in the scan input pin rather than another flop.
array unset partner_of
set partnered {}
foreach clock [array names flops_of] {
  foreach inst $flops_of($clock) {
    if {![string match $synchronizer_first_stages [$inst getName]]} {
      continue
    }
    set partners [synchronizer_partners $inst]
    if {[llength $partners] != 1 || [lindex $partners 0] eq "logic"} {
      lappend problems "synchronizer stage [$inst getName] feeds [llength $partners] loads, not one flop"
      continue
    }
    set partner [lindex $partners 0]
    if {$domain([$partner getName]) ne $clock} {
      lappend problems "synchronizer stages [$inst getName] and [$partner getName] have different clocks"
      continue
    }
    set partner_of([$inst getName]) $partner
    lappend partnered [$partner getName]
  }
}

if {[llength $problems] > 0} {
  error "SCAN STITCH: [llength $problems] problems in $design: [join [lrange $problems 0 9] {; }]"
}

# ORDER BY LOCATION
# Chains of one clock take bands of equal count along the edge that holds
# their pins, in the order of the pins. Inside a band the chain runs out and
# back in an even number of lanes, so it starts and ends near the pins.
array unset chain_order
array unset chain_clock
dict for {clock bits} $scan_chains {
  if {![info exists flops_of($clock)]} {
    error "SCAN STITCH: no scan flop is clocked by $clock in $design"
  }
  set chain_count [llength $bits]

  # pin edge and axes
  set sum_x 0.0
  set sum_y 0.0
  foreach bit $bits {
    foreach port [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
      lassign [port_center [$block findBTerm $port] $die_center] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set pin_x [expr {$sum_x / (2 * $chain_count)}]
  set pin_y [expr {$sum_y / (2 * $chain_count)}]
  set edge [lindex [lsort -real -index 1 [list \
    [list left [expr {$pin_x - $die_low_x}]] [list right [expr {$die_high_x - $pin_x}]] \
    [list bottom [expr {$pin_y - $die_low_y}]] [list top [expr {$die_high_y - $pin_y}]]]] 0 0]
  set across_axis [expr {$edge in {left right} ? 0 : 1}]
  set along_axis [expr {1 - $across_axis}]

  # units: single flops, and first stages that carry their partner along
  set units {}
  foreach inst $flops_of($clock) {
    set name [$inst getName]
    if {[lsearch -exact $partnered $name] >= 0} {
      continue
    }
    set center [instance_center $inst]
    set along [lindex $center $along_axis]
    set across [lindex $center $across_axis]
    if {$edge in {right top}} {
      set across [expr {-$across}]
    }
    set members [list $inst]
    if {[info exists partner_of($name)]} {
      lappend members $partner_of($name)
    }
    lappend units [list $along $across $members]
  }
  set units [lsort -real -index 0 $units]

  # balanced lengths, chains in the order of their pins along the edge
  set flop_count [llength $flops_of($clock)]
  set ordered_bits {}
  foreach bit $bits {
    lappend ordered_bits [list $bit [lindex [port_center [$block findBTerm "scan_in\[$bit\]"] $die_center] $along_axis]]
  }
  set ordered_bits [lsort -real -index 1 $ordered_bits]
  set targets {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend targets [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  }

  # first cut into bands, which places the synchronizers
  set band_of_unit {}
  set chain 0
  set filled 0
  foreach unit $units {
    set weight [llength [lindex $unit 2]]
    if {$filled + $weight > [lindex $targets $chain] && $chain < $chain_count - 1} {
      incr chain
      set filled 0
    }
    incr filled $weight
    lappend band_of_unit $chain
  }
  set heads [lrepeat $chain_count {}]
  set singles {}
  foreach unit $units band $band_of_unit {
    if {[llength [lindex $unit 2]] == 1} {
      lappend singles $unit
      continue
    }
    set best $band
    set best_distance $chain_count
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set distance [expr {abs($chain - $band)}]
      if {[llength [lindex $heads $chain]] == 0 && $distance < $best_distance} {
        set best $chain
        set best_distance $distance
      }
    }
    lset heads $best [concat [lindex $heads $best] [lindex $unit 2]]
  }

  # final cut of the single flops
  set bands [lrepeat $chain_count {}]
  set chain 0
  set filled 0
  foreach unit $singles {
    while {$filled >= [lindex $targets $chain] - [llength [lindex $heads $chain]] && $chain < $chain_count - 1} {
      incr chain
      set filled 0
    }
    lset bands $chain [linsert [lindex $bands $chain] end $unit]
    incr filled
  }

  # lanes inside each band
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lindex $bands $chain]
    set bit [lindex $ordered_bits $chain 0]
    set order [lindex $heads $chain]
    if {[llength $band] > 0} {
      set alongs [lsort -real [lmap unit $band {lindex $unit 0}]]
      set acrosses [lsort -real [lmap unit $band {lindex $unit 1}]]
      set height [expr {max([lindex $alongs end] - [lindex $alongs 0], 1.0)}]
      set length [expr {max([lindex $acrosses end] - [lindex $acrosses 0], 1.0)}]
      set lanes [expr {2 * max(1, round(sqrt([llength $band] * $height / (3.0 * $length)) / 2.0))}]
      set lanes [expr {min($lanes, 2 * max(1, [llength $band] / 2))}]
      set per_lane [expr {double([llength $band]) / $lanes}]
      for {set lane 0} {$lane < $lanes} {incr lane} {
        set first [expr {round($lane * $per_lane)}]
        set last [expr {round(($lane + 1) * $per_lane) - 1}]
        set lane_units [lsort -real -index 1 [lrange $band $first $last]]
        if {$lane % 2} {
          set lane_units [lreverse $lane_units]
        }
        foreach unit $lane_units {
          lappend order {*}[lindex $unit 2]
        }
      }
    }
    set chain_order($bit) $order
    set chain_clock($bit) $clock
  }
}

# ORDER OF REVISION A
# Revision B keeps revision A's chains flop for flop, so that its netlist
# differs from A's only in sizes and buffers. The flops that the orders by
# location above hold, and each chain's clock, must be A's.
if {[info exists ::env(SCAN_ORDER_FILE)] && $::env(SCAN_ORDER_FILE) ne ""} {
  set stream [open $::env(SCAN_ORDER_FILE)]
  set kept_orders [read $stream]
  close $stream
  set here {}
  foreach bit [array names chain_order] {
    lappend here {*}[lmap inst $chain_order($bit) {$inst getName}]
  }
  set kept {}
  array unset kept_order
  foreach line [split [string trim $kept_orders] \n] {
    set names [lassign $line bit]
    if {![info exists chain_order($bit)]} {
      error "SCAN STITCH: chain $bit of $::env(SCAN_ORDER_FILE) has no chain here"
    }
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![info exists domain($name)] || $domain($name) ne $chain_clock($bit)} {
        error "SCAN STITCH: $name of chain $bit in $::env(SCAN_ORDER_FILE) is no scan flop of clock $chain_clock($bit) here"
      }
      lappend kept_order($bit) $inst
    }
    lappend kept {*}$names
  }
  if {[lsort $kept] ne [lsort $here] || [lsort [array names kept_order]] ne [lsort [array names chain_order]]} {
    error "SCAN STITCH: the chains of $::env(SCAN_ORDER_FILE) hold other flops or bits than this design"
  }
  array set chain_order [array get kept_order]
}
set stream [open $::env(FLOW_DIR)/scan_order.txt w]
foreach bit [lsort -integer [array names chain_order]] {
  puts $stream [list $bit {*}[lmap inst $chain_order($bit) {$inst getName}]]
}
close $stream

# STITCH
# Each chain shifts from scan_in through SI and QN to a new buffer that
# drives scan_out, and the tied-off driver that synthesis left on scan_out is
# removed.
foreach bit [lsort -integer [array names chain_order]] {
  set in_port [$block findBTerm "scan_in\[$bit\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
    $in_port connect $previous
  }
  foreach inst $chain_order($bit) {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set driver [net_driver $out_net]
  if {$driver ne "NULL"} {
    remove_with_dead_fanin [$driver getInst]
  }
  set buffer [odb::dbInst_create $block [$database findMaster $scan_out_buffer] "scan_out_buffer_$bit"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last [lindex $chain_order($bit) end]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
}
if {[llength [$block getGlobalConnects]] > 0} {
  global_connect
}

# TRACE AND REPORT
# The chains are read back from the netlist, from scan_out to scan_in, so
# that the report shows what was built. A chain that mixes clocks, ends on a
# synchronizer's first stage or lets one feed anything but its partner stops
# the flow.
proc trace_scan_chains {bits passing report_file} {
  upvar #0 domain domain partner_of partner_of
  set block [ord::get_db_block]
  set problems {}
  set rows {}
  set traced 0
  foreach bit $bits {
    set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set chain {}
    set reached_input 0
    while {[llength $chain] <= [array size domain]} {
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$bit\]"] >= 0} {
        set reached_input 1
        break
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match SDFH* $master]} {
        set chain [linsert $chain 0 $driver]
        set net [[$driver findITerm SI] getNet]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
      if {$net eq "NULL"} {
        break
      }
    }
    if {!$reached_input || [llength $chain] == 0} {
      lappend problems "chain $bit does not lead back to scan_in\[$bit\]"
      continue
    }
    set names [lmap inst $chain {$inst getName}]
    set clocks [lsort -unique [lmap name $names {expr {[info exists domain($name)] ? $domain($name) : "none"}}]]
    if {[llength $clocks] != 1} {
      lappend problems "chain $bit mixes clocks $clocks"
    }
    foreach name $names next [lrange $names 1 end] {
      if {![info exists partner_of($name)]} {
        continue
      }
      if {$next eq ""} {
        lappend problems "chain $bit ends on synchronizer stage $name"
      } elseif {$next ne [$partner_of($name) getName]} {
        lappend problems "synchronizer stage $name shifts into $next, not its partner"
      }
    }
    incr traced [llength $chain]
    set wire 0.0
    set previous [port_center [$block findBTerm "scan_in\[$bit\]"] [instance_center [lindex $chain 0]]]
    foreach inst $chain {
      set center [instance_center $inst]
      set wire [expr {$wire + abs([lindex $center 0] - [lindex $previous 0]) + abs([lindex $center 1] - [lindex $previous 1])}]
      set previous $center
    }
    set center [port_center [$block findBTerm "scan_out\[$bit\]"] $previous]
    set wire [expr {$wire + abs([lindex $center 0] - [lindex $previous 0]) + abs([lindex $center 1] - [lindex $previous 1])}]
    set wire [expr {$wire / [$block getDefUnits]}]
    lappend rows [list $bit [lindex $clocks 0] [llength $chain] $wire \
      [string map {\\ {}} [lindex $names 0]] [string map {\\ {}} [lindex $names end]]]
  }
  if {$traced != [array size domain]} {
    lappend problems "chains hold $traced of [array size domain] scan flops"
  }

  set stream [open $report_file w]
  puts $stream [format "%-6s %-8s %7s %8s  %s  %s" chain clock length wire_um first last]
  foreach row $rows {
    puts $stream [format "%-6s %-8s %7d %8.0f  %s  %s" {*}$row]
  }
  if {[llength $passing] > 0} {
    puts $stream ""
    puts $stream [format "%-6s %-10s %s" chain partition "partition chain"]
    foreach entry $passing {
      puts $stream [format "%-6s %-10s %s" {*}$entry]
    }
  }
  close $stream
  foreach row $rows {
    puts [format "SCAN CHAIN %s: %s, %d flops, %.0f um" {*}[lrange $row 0 3]]
  }
  return $problems
}

set problems [trace_scan_chains [lsort -integer [array names chain_order]] $passing $::env(FLOW_DIR)/scan_chains.rpt]
if {[llength $problems] > 0} {
  error "SCAN STITCH: [join $problems {; }]"
}
