# PORT BUFFERS
# A port whose net reaches any cell but a buffer or an inverter gets a buffer
# of its own at the pin, so that the partition's port loads and drives do not
# follow the logic behind them. Clock ports are left to the tree. The
# buffers are kept out of timing repair, which would otherwise remove them
# again.
proc buffer_bare_ports {buffer_name skipped_ports} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  if {$master eq "NULL"} {
    error "PORT BUFFERS: no cell $buffer_name"
  }
  set count 0
  set index 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $skipped_ports} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }

    while {[$block findInst port_buffer_$index] ne "NULL" || [$block findNet port_buffer_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master port_buffer_$index]
    set inner [odb::dbNet_create $block port_buffer_net_$index]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    incr count
  }
  if {[llength [$block getGlobalConnects]] > 0} {
    global_connect
  }
  puts "PORT BUFFERS: $count ports buffered in [$block getName]"
}
