source [file dirname [info script]]/../common/partition_settings.tcl

# MACROS
set macro_halo 1.0            ;# keep-out around every SRAM, also cuts the rows

# PINS
set quota_layers M5           ;# one vertical layer, since M3 and M5 pins cannot both align when mirrored

# CLOCK TREE
set macro_clock_pin clk
