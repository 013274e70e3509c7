source [file dirname [info script]]/../common/partition_settings.tcl

# CLOCK TREE
set macro_clock_pin {}        ;# the hub has no SRAMs
