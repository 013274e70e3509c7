# PORT REGISTER CLOCKS
# Sign-off holds every register on a port path within 5% of the period of
# the port registers' mean clock arrival, at each corner. The tree builder
# balances the top's registers against the partitions' clock pins, and can
# leave a branch of port registers late behind weak buffers. A clock buffer
# weaker than the tree's
# strongest, above a port register later than the limit given, is upsized
# when every port register below it arrives after the mean at every corner,
# so that no early register moves earlier.

# Registers that a data input reaches, or that drive an output, through
# logic alone. The test controls and the resets are no data inputs.
proc port_register_cells {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode rst_n reg_rst_n}} {
      lappend inputs $port
    }
  }
  set cells {}
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
    dict set cells [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    dict set cells [get_full_name $cell] 1
  }
  return $cells
}

# The buffers from a register's clock pin up to the first cell that is no
# buffer, nearest first.
proc clock_buffers_above {instance_name} {
  set iterm [[[ord::get_db_block] findInst $instance_name] findITerm CLK]
  set buffers {}
  while {1} {
    set driver NULL
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend buffers [$inst getName]
    set iterm [$inst findITerm A]
  }
  return $buffers
}

# Offsets from the port registers' mean clock arrival, in ps, at each
# corner: {instance {offset ...}}. The arrivals are those that the port
# budgets of the constraints count from.
proc port_clock_offsets {} {
  set port_cells [port_register_cells]
  set offsets {}
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set times {}
    dict for {pin time} $pins {
      set name [get_full_name [$pin instance]]
      if {[dict exists $port_cells $name]} {
        dict set times $name $time
      }
    }
    if {[dict size $times] == 0} {
      error "PORT CLOCKS: no port register has a clock arrival at the $corner corner"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    dict for {name time} $times {
      dict lappend offsets $name [expr {$time - $mean}]
    }
    puts [format "PORT CLOCKS %s: %d port registers, mean arrival %.1f ps, latest %+.1f, earliest %+.1f" \
      $corner [dict size $times] $mean [expr {[tcl::mathfunc::max {*}[dict values $times]] - $mean}] \
      [expr {[tcl::mathfunc::min {*}[dict values $times]] - $mean}]]
  }
  return $offsets
}

# The buffers to upsize, as above.
proc late_port_clock_buffers {late_limit strong_buffer} {
  set offsets [port_clock_offsets]
  set below {}
  set candidates {}
  dict for {name corner_offsets} $offsets {
    set above [clock_buffers_above $name]
    foreach buffer $above {
      dict lappend below $buffer [tcl::mathfunc::min {*}$corner_offsets]
    }
    if {[tcl::mathfunc::max {*}$corner_offsets] > $late_limit} {
      foreach buffer $above {
        dict set candidates $buffer 1
      }
    }
  }
  set resized {}
  foreach buffer [dict keys $candidates] {
    set master [[[[ord::get_db_block] findInst $buffer] getMaster] getName]
    set earliest [tcl::mathfunc::min {*}[dict get $below $buffer]]
    if {$master ne $strong_buffer && $earliest > 0} {
      puts [format "PORT CLOCKS: %s from %s to %s, %d port registers below, the earliest %+.1f ps" \
        $buffer $master $strong_buffer [llength [dict get $below $buffer]] $earliest]
      lappend resized $buffer
    }
  }
  return $resized
}
