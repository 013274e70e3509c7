# SETUP SHORTFALL OF A TIMING MODEL
# The router's model writer leaves the FAx1 arcs from CON to SN out of its
# setup arcs, so an input whose worst path takes one reads optimistic in the
# model. Each input's worst setup slack for each data edge and capturing clock
# is timed as it stands and with those arcs disabled, and the difference is
# the amount by which the model's setup table is short. The arcs stay
# disabled afterwards, so this comes last in a session.
proc worst_setup_slacks {} {
  set worst {}
  foreach port [all_inputs -no_clocks] {
    foreach edge {rise fall} {
      foreach path [find_timing_paths -${edge}_from $port -path_delay max] {
        set clock [get_property $path endpoint_clock]
        if {$clock eq ""} {
          continue
        }
        set key [list [get_full_name $port] [get_full_name [lindex [get_property $clock sources] 0]] $edge]
        set slack [get_property $path slack]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
          dict set worst $key $slack
        }
      }
    }
  }
  return $worst
}

# Writes pin, clock, edge, shortfall and both slacks for every input whose
# shortfall is 0.005 ps or more: smaller differences are float noise that a
# table's two decimals can't hold.
proc write_setup_shortfall {file tag} {
  set timed [worst_setup_slacks]
  if {[dict size $timed] == 0} {
    error "$tag: no input has a setup check"
  }
  set full_adders [get_lib_cells -quiet */FAx1_ASAP7_75t_*]
  if {[llength $full_adders] == 0} {
    error "$tag: no FAx1 library cell to disable CON to SN on"
  }
  set_disable_timing -from CON -to SN $full_adders
  set without [worst_setup_slacks]
  set stream [open $file.partial w]
  puts $stream "pin,clock,edge,shortfall_ps,timed_slack_ps,slack_without_ps"
  dict for {key slack} $timed {
    if {![dict exists $without $key]} {
      error "$tag: [join $key { }] has no setup path once CON to SN is disabled"
    }
    set shortfall [expr {[dict get $without $key] - $slack}]
    if {abs($shortfall) >= 0.005} {
      puts $stream [format "%s,%s,%s,%.3f,%.3f,%.3f" {*}$key $shortfall $slack [dict get $without $key]]
    }
  }
  close $stream
  file rename -force $file.partial $file
  return [dict size $timed]
}
