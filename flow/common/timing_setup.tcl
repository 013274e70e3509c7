# CONSTRAINTS
if {![file exists $::env(SDC)]} {
  error "TIMING: $::env(SDC) is missing"
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

# LOGIC KEPT
# Repair sizes and buffers but never rebuilds, swaps or copies logic, so that
# revision B's netlist can be held to revision A's by the frozen check.
set_opt_config -keep_logic 1

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
