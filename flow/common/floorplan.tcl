source $::env(FLOW_COMMON)/read.tcl
source [file dirname [info script]]/../$::env(DESIGN)/settings.tcl
source $::env(FLOW_COMMON)/geometry.tcl

# OUTLINE
set outline $die($::env(DESIGN))
lassign $outline x_low y_low x_high y_high
set core [list [expr {$x_low + $partition_margin}] [expr {$y_low + $partition_margin}] \
  [expr {$x_high - $partition_margin}] [expr {$y_high - $partition_margin}]]
initialize_floorplan -die_area $outline -core_area $core -site $site
source $::env(FLOW_COMMON)/tracks.tcl
geometry_report

write_db $::env(FLOW_DIR)/1_floorplan.odb
write_def $::env(FLOW_DIR)/1_floorplan.def
