set previous_stage 8_droute
set ::clock_tree_built 1
source [file dirname [info script]]/../$::env(DESIGN)/settings.tcl
source $::env(FLOW_COMMON)/stage_setup.tcl
source $::env(FLOW_COMMON)/stage_report.tcl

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
report_stage 9_final
