source [file dirname [info script]]/../common/partition_settings.tcl

# MACROS
set macro_halo 1.0            ;# keep-out around every SRAM, also cuts the rows

# SPARE CELLS
set spare_pitch 19.0          ;# um between group anchors, about 1% of the cells

# PINS
set quota_layers M5           ;# one vertical layer, since M3 and M5 pins cannot both align when mirrored

# CLOCK TREE
set macro_clock_pin clk
