set previous_stage 5_place
source $::env(FLOW_COMMON)/open.tcl
source [file dirname [info script]]/../$::env(DESIGN)/settings.tcl
source $::env(FLOW_COMMON)/timing_setup.tcl

# TIMING VIEW
# Wires are estimated from placement, so the view is an estimate until the
# partition is routed.
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN) $::env(ABSTRACT_DIR)/$::env(DESIGN).lib
