source [file dirname [info script]]/../common/partition_settings.tcl

# SPARE CELLS
set spare_pitch 15.0          ;# um between group anchors, about 1% of the cells

# CLOCK TREE
set macro_clock_pin {}        ;# the hub has no SRAMs
