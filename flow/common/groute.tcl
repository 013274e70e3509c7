set previous_stage 6_cts
set ::clock_tree_built 1
source [file dirname [info script]]/../$::env(DESIGN)/settings.tcl
source $::env(FLOW_COMMON)/stage_setup.tcl
source $::env(FLOW_COMMON)/stage_report.tcl
source $::env(FLOW_COMMON)/port_buffers.tcl

# GLOBAL ROUTE
# Overflow stops the flow here, before detailed routing.
set congestion_report $::env(FLOW_DIR)/7_congestion.rpt
global_route -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_stage 7_route

# TIMING REPAIR ON ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports $port_buffer_cell $clock_ports
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement
estimate_parasitics -global_routing
report_stage 7_groute

write_db $::env(FLOW_DIR)/7_groute.odb
write_def $::env(FLOW_DIR)/7_groute.def
