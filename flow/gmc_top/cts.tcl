set previous_stage 5_place
source [file dirname [info script]]/settings.tcl
source $::env(FLOW_COMMON)/stage_setup.tcl
source [file dirname [info script]]/partition_views.tcl
source $::env(FLOW_COMMON)/stage_report.tcl
source $::env(FLOW_COMMON)/port_buffers.tcl
source [file dirname [info script]]/root_gates.tcl

# PORT BUFFERS
buffer_bare_ports $port_buffer_cell $clock_ports

# ROOT GATES AND THEIR ENABLES
place_root_gates
place_enable_logic
detailed_placement

# CLOCK TREE
# The partitions' clock pins stay on the tree, and their insertion delay
# from the views is balanced against the top's own registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
report_stage 6_tree
report_gating 6_tree

# TIMING REPAIR
# Electrical repair also builds the scan enable's buffer tree, because the
# flow's constraints leave scan_en free.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
check_scan_enable_tree $scan_enable_fanout
report_stage 6_cts
report_gating 6_cts

write_db $::env(FLOW_DIR)/6_cts.odb
write_def $::env(FLOW_DIR)/6_cts.def
