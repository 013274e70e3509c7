# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set design $::env(DESIGN)
set out $::env(HANDOFF_DIR)
read_db $::env(FLOW_DIR)/final.odb
source $::env(FLOW_COMMON)/corners.tcl

# PARTITION VIEWS
# The routed partitions' own view of this corner, never a stand-in.
foreach partition {gmc_slice gmc_dist} {
  set view $::env(ABSTRACT_DIR)/${partition}_$corner.lib
  if {![file exists $view]} {
    error "HANDOFF: no $corner view of $partition in $::env(ABSTRACT_DIR)"
  }
  read_liberty -corner $corner $view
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
read_spef $::env(FLOW_DIR)/final.spef
read_sdc $view_sdc

# VIEW
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
write_sdc -digits 4 $out/work/view_$corner.resolved.sdc
