# PARTITION VIEWS BY CORNER
# Each corner takes the routed partition's own view. Until a partition is
# routed, its placed view stands in at every corner, with an ideal clock
# inside and slow-corner delays, so the top's figures are then estimates.
foreach partition {gmc_slice gmc_dist} {
  foreach corner $corners {
    set view $::env(ABSTRACT_DIR)/${partition}_$corner.lib
    if {![file exists $view]} {
      set view $::env(ABSTRACT_DIR)/$partition.lib
      puts "PARTITION VIEWS: no routed $corner view of $partition, the placed view stands in"
    }
    if {![file exists $view]} {
      error "PARTITION VIEWS: no view of $partition in $::env(ABSTRACT_DIR)"
    }
    read_liberty -corner $corner $view
  }
}

# The constraints are read again, now that the partitions' pins are timed.
read_sdc $flow_sdc
