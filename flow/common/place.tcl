set previous_stage 4_pdn
source $::env(FLOW_COMMON)/open.tcl
source [file dirname [info script]]/../$::env(DESIGN)/settings.tcl
source $::env(FLOW_COMMON)/timing_setup.tcl

# SCAN FLOPS
source $::env(FLOW_COMMON)/scan_swap.tcl

# START OF PLACEMENT
source $::env(FLOW_COMMON)/utilization.tcl
report_utilization_start $::env(FLOW_DIR)/place_start.rpt

# REGIONS
# A level that fences cells keeps its regions in its own folder.
set region_script [file dirname [info script]]/../$::env(DESIGN)/regions.tcl
if {[file exists $region_script]} {
  source $region_script
}

# GLOBAL PLACEMENT
if {[info exists ::env(PLACEMENT_SEED_DEF)]} {
  source $::env(FLOW_COMMON)/placement_seed.tcl
} else {
  global_placement -timing_driven -routability_driven -density $place_density
}

# SCAN CHAINS
# Chains are stitched by location once the flops have their places.
source $::env(FLOW_COMMON)/scan_stitch.tcl

# SPARE CELLS
source $::env(FLOW_COMMON)/spares.tcl

# ELECTRICAL REPAIR
# Slew, capacitance and fanout are repaired before the floorplan is judged,
# so that long wires count with their repeaters.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

# JUDGE THE FLOORPLAN
source $::env(FLOW_COMMON)/placement_report.tcl

write_db $::env(FLOW_DIR)/5_place.odb
write_def $::env(FLOW_DIR)/5_place.def
