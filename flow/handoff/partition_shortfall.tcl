# SETUP SHORTFALL OF A PARTITION'S TIMING VIEW
# The partitions' views, which the top's layout stages and sign-off read, are
# written by the same model writer as the top's hand-off view and are not
# raised. This session times the partition's routed netlist with the
# constraints and parasitics that its view was written from, at one corner,
# and writes each input's shortfall of the view.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
read_db $::env(FLOW_DIR)/final.odb
source $::env(FLOW_COMMON)/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/view_$corner.sdc
read_spef $::env(FLOW_DIR)/final.spef
source $::env(FLOW_COMMON)/setup_shortfall.tcl
set inputs [write_setup_shortfall $::env(SHORTFALL_OUT) SHORTFALL]
puts "SHORTFALL: $inputs input, clock and edge sets timed"
