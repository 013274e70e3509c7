set previous_stage 9_eco
set ::clock_tree_built 1
source [file dirname [info script]]/settings.tcl
source $::env(FLOW_COMMON)/stage_setup.tcl
source [file dirname [info script]]/partition_views.tcl
source $::env(FLOW_COMMON)/stage_report.tcl
source [file dirname [info script]]/root_gates.tcl

# FINAL LAYOUT
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final.spef
read_spef $::env(FLOW_DIR)/final.spef
# The port budgets' reference register is chosen from the wires loaded when
# the constraints are read, so they are read again on the extracted wires,
# and the SPEF once more for the loads.
read_sdc $flow_sdc
read_spef $::env(FLOW_DIR)/final.spef
report_stage 9_final
report_gating 9_final
