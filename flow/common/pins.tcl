# PORT QUERIES
# Bits of the ports whose names match the patterns, in pattern order and
# then by bit index.
proc port_bits {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set port [regsub {\[[0-9]+\]$} $name {}]
      if {[string match $pattern $port] && [lsearch -exact $found $name] < 0} {
        set bit [expr {[regexp {\[([0-9]+)\]$} $name -> index] ? $index : 0}]
        lappend matches [list $port $bit $name]
      }
    }
    foreach match [lsort -index 1 -integer [lsort -index 0 $matches]] {
      lappend found [lindex $match 2]
    }
  }
  return $found
}

proc port_width {port} {
  return [llength [port_bits [list $port]]]
}

# Bits of the ports not yet placed.
proc unplaced_bits {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

# BANK FACES
# A slice and the hub list the signals that cross a slice's hub corner in
# the same order, from the band outward, so that the wires through the
# channel between them never cross.
set bank_signals {breq_valid breq_op breq_client breq_id breq_class breq_addr
  credit_return hit_valid hit_class hit_pos ret_valid ret_client ret_id ret_data}

proc bank_face {slice banks_here} {
  global bank_signals
  set banks_per_slice 2
  set found {}
  foreach signal $bank_signals {
    set bits [port_bits [list $signal]]
    set width [expr {[llength $bits] / $banks_here}]
    for {set bank 0} {$bank < $banks_per_slice} {incr bank} {
      set index [expr {$banks_here == $banks_per_slice ? $bank : $slice * $banks_per_slice + $bank}]
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend found ${signal}\[[expr {$index * $width + $bit}]\]
      }
    }
  }
  return $found
}

# CLIENT GROUPS
# The top's client ports and the hub's client vectors in one order, client
# by client, so that die pins and hub pins line up.
set client_names {tri0 tri1 tri2 tri3 sta0 sta1 umm0 umm1}
set client_signals {
  req_valid cli_valid req_ready cli_ready req_addr cli_addr req_id cli_id req_class cli_class
  rsp_valid rsp_valid rsp_id rsp_id rsp_data rsp_data
}

proc client_group {clients level} {
  global client_names client_signals
  set found {}
  foreach client $clients {
    foreach {top hub} $client_signals {
      if {$level eq "gmc_top"} {
        set name [lindex $client_names $client]_$top
        foreach bit [port_bits [list $name]] {
          lappend found $bit
        }
      } else {
        set width [expr {[port_width $hub] / [llength $client_names]}]
        for {set bit 0} {$bit < $width} {incr bit} {
          lappend found ${hub}\[[expr {$client * $width + $bit}]\]
        }
      }
    }
  }
  return $found
}

# ORDERED PIN PLACEMENT
# Pins go on every other track of the given layers between two points of an
# edge, spread evenly and in list order from the first point to the second.
proc place_ordered_pins {names edge from to layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set low [expr {min($from, $to)}]
  set high [expr {max($from, $to)}]

  set slots {}
  foreach layer_name $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set tracks [expr {$edge in {left right} ? [$grid getGridY] : [$grid getGridX]}]
    set index 0
    foreach track $tracks {
      set position [expr {double($track) / $dbu}]
      if {$position >= $low && $position <= $high} {
        if {$index % 2 == 0} {
          lappend slots [list $position $layer_name]
        }
        incr index
      }
    }
  }
  set slots [lsort -real -index 0 $slots]
  if {$from > $to} {
    set slots [lreverse $slots]
  }

  set count [llength $names]
  set available [llength $slots]
  if {$count > $available} {
    error "PINS: $count pins need more than the $available slots on $edge $low-$high ($layers)"
  }
  puts [format "PINS %-6s %8.2f-%-8.2f %5d pins in %5d slots (%s)" $edge $low $high $count $available $layers]

  switch $edge {
    left { set fixed [expr {[$die xMin] / double($dbu)}] }
    right { set fixed [expr {[$die xMax] / double($dbu)}] }
    bottom { set fixed [expr {[$die yMin] / double($dbu)}] }
    top { set fixed [expr {[$die yMax] / double($dbu)}] }
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {$i * $available / $count}]] position layer_name
    set location [expr {$edge in {left right} ? [list $fixed $position] : [list $position $fixed]}]
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location $location -force_to_die_boundary
  }
}

# PIN PLACER MESSAGES
suppress_message PPL 70
