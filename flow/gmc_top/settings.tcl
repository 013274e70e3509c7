# FLOORPLAN
set site asap7sc7p5t

# PARTITIONS
set partition_halo 2.0        ;# rows stop this far from a partition
set tap_distance 25

# PINS
set pin_edge_margin 0.5

# POWER GRID
# M7 straps must cross every partition's M6 straps at 20 um or less, and the
# M8 and M9 mesh stands for the chip grid above the block.
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 10.8
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 10.8
set m8_width 1.6
set m8_spacing 1.0
set m8_pitch 20.0
set m9_width 1.6
set m9_spacing 1.0
set m9_pitch 20.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set routing_adjustment 0.25
