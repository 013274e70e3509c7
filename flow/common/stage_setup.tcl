# DATABASE AND CORNERS
read_db $::env(FLOW_DIR)/$previous_stage.odb
source $::env(FLOW_COMMON)/corners.tcl

# FLOW CONSTRAINTS
# The functional constraints are read with scan_en and test_mode left free,
# so that hold repair also sees the shift paths into the scan inputs, which
# sign-off times in shift mode only.
set stream [open $::env(SDC)]
set lines [split [read $stream] \n]
close $stream
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_case_analysis\s.*(scan_en|test_mode)}]
if {[llength $lines] - [llength $kept] != 2} {
  error "STAGE SETUP: expected case analysis on scan_en and test_mode in $::env(SDC)"
}
set flow_sdc $::env(FLOW_DIR)/flow.sdc
set stream [open $flow_sdc w]
puts $stream [join $kept \n]
close $stream
read_sdc $flow_sdc

# WIRES AND CELLS
# Clock wires are estimated on M5, where the tree is routed, rather than by
# the platform's average over all layers.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# LOGIC KEPT
# Repair sizes and buffers but never rebuilds, swaps or copies logic, so that
# revision B's netlist can be held to revision A's by the frozen check.
set_opt_config -keep_logic 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
