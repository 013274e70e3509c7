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
# The view is the model with its setup tables raised by this shortfall.
source $::env(FLOW_COMMON)/setup_shortfall.tcl
write_setup_shortfall $out/work/setup_shortfall_$corner.csv HANDOFF
