# The sign-off constraints of one mode, resolved against the layout at one
# corner. The port budgets of the source file follow the mean clock arrival,
# which write_sdc turns into a fixed reference pin.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set mode $::env(SDC_MODE)
read_db $::env(FLOW_DIR)/final.odb
source $::env(FLOW_COMMON)/corners.tcl

# PARTITION VIEWS
foreach partition {gmc_slice gmc_dist} {
  set view $::env(ABSTRACT_DIR)/${partition}_$corner.lib
  if {![file exists $view]} {
    error "HANDOFF: no $corner view of $partition in $::env(ABSTRACT_DIR)"
  }
  read_liberty -corner $corner $view
}

# CONSTRAINTS
set ::clock_tree_built 1
read_spef $::env(FLOW_DIR)/final.spef
read_sdc $::env(SDC)
write_sdc -digits 4 $::env(HANDOFF_DIR)/$::env(DESIGN).$mode.$corner.sdc
