set previous_stage 7_groute
set ::clock_tree_built 1
source [file dirname [info script]]/../$::env(DESIGN)/settings.tcl
source $::env(FLOW_COMMON)/stage_setup.tcl

# FILL
# Decaps and fillers go in before detailed routing, because decaps placed
# after it can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -output_drc $::env(FLOW_DIR)/8_droute_drc.rpt

write_db $::env(FLOW_DIR)/8_droute.odb
write_def $::env(FLOW_DIR)/8_droute.def
