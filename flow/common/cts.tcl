set previous_stage 5_place
source [file dirname [info script]]/../$::env(DESIGN)/settings.tcl
source $::env(FLOW_COMMON)/stage_setup.tcl
source $::env(FLOW_COMMON)/stage_report.tcl
source $::env(FLOW_COMMON)/port_buffers.tcl
source $::env(FLOW_COMMON)/macro_clocks.tcl

# PORT BUFFERS
buffer_bare_ports $port_buffer_cell $clock_ports
detailed_placement

# CLOCK TREE
# In a partition with SRAMs, their clock pins are kept off the clock net
# while the tree is built.
if {$macro_clock_pin ne ""} {
  set sram_clocks [detach_macro_clocks $macro_clock_pin]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
if {$macro_clock_pin ne ""} {
  attach_macro_clocks $sram_clocks
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
report_stage 6_tree

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 6_cts

write_db $::env(FLOW_DIR)/6_cts.odb
write_def $::env(FLOW_DIR)/6_cts.def
