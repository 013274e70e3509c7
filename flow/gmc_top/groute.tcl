set previous_stage 6_cts
set ::clock_tree_built 1
source [file dirname [info script]]/settings.tcl
source $::env(FLOW_COMMON)/stage_setup.tcl
source [file dirname [info script]]/partition_views.tcl
source $::env(FLOW_COMMON)/stage_report.tcl
source [file dirname [info script]]/root_gates.tcl

# GLOBAL ROUTE
# Overflow stops the flow here, before detailed routing. The wires across
# the hub have only M7, so its congestion map is kept. Timing is not
# repaired on the global routes, because the repair's buffers were legalized
# into channels far from their estimates and the quota bus lost 140 ps; the
# routed layout is repaired by the ECO stage instead.
set congestion_report $::env(FLOW_DIR)/7_congestion.rpt
global_route -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_stage 7_groute
report_gating 7_groute

write_db $::env(FLOW_DIR)/7_groute.odb
write_def $::env(FLOW_DIR)/7_groute.def
