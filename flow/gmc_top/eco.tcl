set previous_stage 8_droute
set ::clock_tree_built 1
source [file dirname [info script]]/settings.tcl
source $::env(FLOW_COMMON)/stage_setup.tcl
source [file dirname [info script]]/partition_views.tcl
source $::env(FLOW_COMMON)/stage_report.tcl
source [file dirname [info script]]/root_gates.tcl
source $::env(FLOW_COMMON)/eco.tcl
source $::env(FLOW_COMMON)/port_buffers.tcl
source [file dirname [info script]]/port_clocks.tcl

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

# WIRES OF THE ROUTED LAYOUT
# Timing reads the extraction back from SPEF, which gives every corner its
# wires, as the final report does. The constraints are read again after it,
# because the port budgets count from a register whose clock arrival is
# nearest the mean, and that register is chosen from the wires loaded when
# they are read; the SPEF is then read once more for the loads.
proc read_routed_wires {} {
  global flow_sdc
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set routed_spef $::env(FLOW_DIR)/9_eco.spef
  write_spef $routed_spef
  read_spef $routed_spef
  read_sdc $flow_sdc
  read_spef $routed_spef
}
read_routed_wires
report_stage 9_eco_design

# PORT REGISTER CLOCKS
set late_buffers [late_port_clock_buffers $port_clock_late_limit $clock_root_buffer]
if {[llength $late_buffers]} {
  begin_eco
  foreach buffer $late_buffers {
    replace_cell [get_cells $buffer] $clock_root_buffer
  }
  end_eco 9_eco_clocks
  read_routed_wires
  port_clock_offsets
  report_stage 9_eco_clocks
}

# SETUP AND HOLD
begin_eco
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
end_eco 9_eco_timing

write_db $::env(FLOW_DIR)/9_eco.odb
write_def $::env(FLOW_DIR)/9_eco.def
