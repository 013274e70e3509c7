# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set design $::env(DESIGN)
read_db $::env(FLOW_DIR)/final.odb
source $::env(FLOW_COMMON)/corners.tcl

# CONSTRAINTS FOR THE VIEW
# The driving cells are left out, since the model would count the clock
# port's driver into every arc.
set stream [open $::env(SDC)]
set lines [split [read $stream] \n]
close $stream
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "VIEWS: no set_driving_cell line in $::env(SDC)"
}
set view_sdc $::env(FLOW_DIR)/view_$corner.sdc
set stream [open $view_sdc w]
puts $stream [join $kept \n]
close $stream
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $::env(FLOW_DIR)/final.spef

# VIEWS
write_timing_model -library_name ${design}_$corner $::env(ABSTRACT_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_DIR)/final.lef
}
