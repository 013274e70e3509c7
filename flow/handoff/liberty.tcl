# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set design $::env(DESIGN)
set out $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)
source $::env(FLOW_COMMON)/corners.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}

# ROUTED LEVELS
# The model is written from every level's routed netlist, with each partition
# copy's own parasitics under its instance. Over the partitions' Liberty views
# a boundary net's partition-side wire is only a pin load, which left output
# arcs through it up to 8 ps off flat timing.
foreach netlist $::env(VIEW_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $design
read_spef $::env(VIEW_TOP_SPEF)
foreach {instance spef} $::env(VIEW_COPIES) {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    error "HANDOFF: no cells under $instance"
  }
  read_spef -path $instance $spef
}

# SUPPLY PORTS
# The netlist has no supply ports, and the model takes its pg_pin groups from
# the block's supply terminals.
set block [ord::get_db_block]
foreach {net_name use} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $net_name]
  $net setSpecial
  $net setSigType $use
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType $use
}

# CONSTRAINTS FOR THE VIEW
# The driving cells are left out, since the model would count the clock
# port's driver into every arc.
set stream [open $::env(SDC)]
set lines [split [read $stream] \n]
close $stream
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "HANDOFF: no set_driving_cell line in $::env(SDC)"
}
set view_sdc $out/work/view_$corner.sdc
file mkdir [file dirname $view_sdc]
set stream [open $view_sdc w]
puts $stream [join $kept \n]
close $stream
set ::clock_tree_built 1
read_sdc $view_sdc

# VIEW
# The model is written to the work folder, and its setup tables are raised
# from the shortfall below before it becomes the view.
write_timing_model -library_name ${design}_$corner $out/work/${design}_$corner.model.lib
write_sdc -digits 4 $out/work/view_$corner.resolved.sdc

# SETUP SHORTFALL OF THE MODEL
# The model writer leaves the FAx1 arcs from CON to SN out of its setup arcs,
# so an input whose worst path takes one reads optimistic in the model. Each
# input's worst setup slack for each data edge and capturing clock is timed as
# it stands and with those arcs disabled, and the difference is the amount by
# which its setup table must be raised.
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

set timed [worst_setup_slacks]
if {[dict size $timed] == 0} {
  error "HANDOFF: no input has a setup check"
}
set full_adders [get_lib_cells -quiet */FAx1_ASAP7_75t_*]
if {[llength $full_adders] == 0} {
  error "HANDOFF: no FAx1 library cell to disable CON to SN on"
}
set_disable_timing -from CON -to SN $full_adders
set without [worst_setup_slacks]

# Differences under 0.005 ps are float noise that the tables' two decimals
# can't hold, so they are not written.
set shortfall_file $out/work/setup_shortfall_$corner.csv
set stream [open $shortfall_file.partial w]
puts $stream "pin,clock,edge,shortfall_ps,timed_slack_ps,slack_without_ps"
dict for {key slack} $timed {
  if {![dict exists $without $key]} {
    error "HANDOFF: [join $key { }] has no setup path once CON to SN is disabled"
  }
  set shortfall [expr {[dict get $without $key] - $slack}]
  if {abs($shortfall) >= 0.005} {
    puts $stream [format "%s,%s,%s,%.3f,%.3f,%.3f" {*}$key $shortfall $slack [dict get $without $key]]
  }
}
close $stream
file rename -force $shortfall_file.partial $shortfall_file
