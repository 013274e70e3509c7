set previous_stage 8_droute
set ::clock_tree_built 1
source [file dirname [info script]]/settings.tcl
source $::env(FLOW_COMMON)/stage_setup.tcl
source [file dirname [info script]]/partition_views.tcl
source $::env(FLOW_COMMON)/stage_report.tcl
source [file dirname [info script]]/root_gates.tcl
source $::env(FLOW_COMMON)/eco.tcl
source $::env(FLOW_COMMON)/port_buffers.tcl

# PORT BUFFERS, SLEW AND CAPACITANCE
# Timing repair since the tree may have put logic straight on a port, so
# those ports get their buffer again. The extraction of this session alone
# prices the wires here, and the repair then buffers only the nets over
# their limits.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 9_routed
begin_eco
buffer_bare_ports $port_buffer_cell $clock_ports
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
end_eco 9_eco_design

# SETUP AND HOLD
# Both are judged on the extraction read back from SPEF, which gives every
# corner its wires, as the final report does.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set routed_spef $::env(FLOW_DIR)/9_eco.spef
write_spef $routed_spef
read_spef $routed_spef
report_stage 9_eco_design
begin_eco
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
end_eco 9_eco_timing

write_db $::env(FLOW_DIR)/9_eco.odb
write_def $::env(FLOW_DIR)/9_eco.def
