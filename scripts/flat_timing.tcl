# INPUTS
# FLAT_LEVELS is a list of {module netlist slow_spef fast_spef}, top first. FLAT_COPIES is a list of
# {instance module} for every partition copy in the top. An empty SPEF leaves that level without parasitics.
set platform $::env(PLATFORM_DIR)
set levels $::env(FLAT_LEVELS)
set copies $::env(FLAT_COPIES)
set mode $::env(FLAT_MODE)
set revision $::env(FLAT_REVISION)
set sdc $::env(FLAT_SDC)
set out $::env(FLAT_OUT)
set path_count 20
file mkdir $out

# CORNERS
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_%_${tag}_nldm_211120.lib.gz INVBUF_%_${tag}_nldm_220122.lib.gz \
        OA_%_${tag}_nldm_211120.lib.gz SIMPLE_%_${tag}_nldm_211120.lib.gz SEQ_%_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
    }
  }
  # The SRAMs have a typical view only, which both corners share.
  foreach macro {fakeram_256x128 fakeram7_64x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}

# NETLISTS
foreach level $levels {
  read_verilog [lindex $level 1]
}
set top [lindex $levels 0 0]
link_design -hier $top

foreach copy $copies {
  lassign $copy instance module
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    puts "FAIL flat timing: no cells under $instance"
    exit 1
  }
}

# PARASITICS
# The top's own SPEF first, then each copy's under its instance path.
set parasitics 1
foreach level $levels {
  lassign $level module netlist slow_spef fast_spef
  if {$slow_spef eq "" || $fast_spef eq ""} {
    puts "PARASITICS: none for $module"
    set parasitics 0
    continue
  }
  set instances {}
  if {$module eq $top} {
    lappend instances ""
  }
  foreach copy $copies {
    if {[lindex $copy 1] eq $module} {
      lappend instances [lindex $copy 0]
    }
  }
  foreach instance $instances {
    foreach {corner spef} [list slow $slow_spef fast $fast_spef] {
      if {$instance eq ""} {
        read_spef -corner $corner $spef
      } else {
        read_spef -corner $corner -path $instance $spef
      }
    }
  }
}

# CONSTRAINTS
# Clock trees are timed as built only when every level has parasitics, and the port budgets then count from
# the mean clock arrival at the registers of the whole block.
set ::clock_tree_built $parasitics
read_sdc $sdc
if {$parasitics} {
  set_propagated_clock [all_clocks]
}

# CHECKS
# The port budgets count from the mean clock arrival over every register of the block, which is not the
# reference of the top's own timing, so only paths between registers decide the result. Ports are judged by
# each level's sign-off.
set summary [open $out/summary.txt w]
puts $summary "revision $revision mode $mode parasitics $parasitics"
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set worst [worst_slack -corner $corner -$delay]
    set total [total_negative_slack -corner $corner -$delay]
    puts $summary [format "%s %s worst %.1f total %.1f" $corner $check $worst $total]
    set path_ends [find_timing_paths -corner $corner -path_delay $delay -from [all_registers -clock_pins] \
      -to [all_registers -data_pins] -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $path_ends] == 0} {
      puts "FAIL flat timing: no path between registers at the $corner corner"
      exit 1
    }
    puts $summary [format "%s %s registers worst %.1f" $corner $check [get_property [lindex $path_ends 0] slack]]
    report_checks -corner $corner -path_delay $delay -group_path_count $path_count -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out/$corner.$check.paths.txt
  }
}

# BOUNDARY PATHS
# The worst paths between registers through each partition copy's ports, which cross between that copy and the
# top or another copy.
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set report [open $out/$corner.$check.boundary.txt w]
    foreach copy $copies {
      set instance [lindex $copy 0]
      set ports [get_pins $instance/*]
      set path_ends [find_timing_paths -corner $corner -path_delay $delay -from [all_registers -clock_pins] \
        -through $ports -to [all_registers -data_pins] -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $path_ends] == 0} {
        puts $summary "$corner $check $instance no boundary path"
        continue
      }
      puts $summary [format "%s %s %s boundary worst %.1f" $corner $check $instance \
        [get_property [lindex $path_ends 0] slack]]
      foreach path_end $path_ends {
        puts $report [format "%8.1f  %-9s %s -> %s" [get_property $path_end slack] $instance \
          [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
      }
    }
    close $report
  }
}
puts $summary "complete"
close $summary
puts [exec cat $out/summary.txt]
