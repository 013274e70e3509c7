source $::env(FLOW_COMMON)/read.tcl
source [file dirname [info script]]/settings.tcl
source $::env(FLOW_COMMON)/geometry.tcl

# OUTLINE
# The core is the whole die, because the slices stand at its corners.
initialize_floorplan -die_area $die(gmc_top) -core_area $die(gmc_top) -site $site
source $::env(FLOW_COMMON)/tracks.tcl
geometry_report

write_db $::env(FLOW_DIR)/1_floorplan.odb
write_def $::env(FLOW_DIR)/1_floorplan.def
