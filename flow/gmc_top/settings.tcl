# FLOORPLAN
set site asap7sc7p5t

# PARTITIONS
set partition_halo 2.0        ;# rows stop this far from a partition
set tap_distance 25

# PINS
set pin_edge_margin 0.5

# POWER GRID
# M7 straps must cross every partition's M6 straps at 20 um or less.
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
# M5 straps every 5.4 um, as in the partitions, so that no top cell stands more
# than 2.7 um along its rails from a via stack. At 10.8 um the top's own cells
# between the north slices dropped up to 2.36% on VSS in revision B.
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 10.8
# M8 and M9 carry only power, and a feed point every 40 um reaches the die's
# corners only through a dense mesh. M9 takes the layer's widest strap and M8
# a little less, because 2.0 um M8 straps shut in the M7 pins at the edges.
set m8_width 1.8
set m8_spacing 1.0
set m8_pitch 5.6
set m9_width 2.0
set m9_spacing 1.0
set m9_pitch 6.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set routing_adjustment 0.25
set spare_pitch 40.0          ;# um between group anchors in each region, about 1% of the cells

# PORT BUFFERS
set port_buffer_cell BUFx2_ASAP7_75t_R
set clock_ports {clk reg_clk}

# ROOT GATES
set root_gate_count 5          ;# one for the hub, one for each slice
set root_gate_gap 1.0          ;# between neighbouring gates in their row

# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 25          ;# ps, inside the 30 ps that port registers may stray from the mean

# SCAN ENABLE
set scan_enable_fanout 64      ;# largest fanout in the scan enable tree, which switches only between shift and capture

# TIMING REPAIR
set setup_margin 30            ;# ps, extraction read the hub's port paths 27 ps worse than global routing
set hold_margin 10             ;# ps

# DETAILED ROUTE
set fill_cells {}              ;# every threshold, since a gap takes its neighbours' implant
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set route_iterations 64

# ECO
set eco_setup_margin 25        ;# ps, sign-off read an input port's path 18 ps worse than the final report
set eco_hold_margin 20         ;# ps, sign-off, which times each corner alone, read the worst hold 6.5 ps (A, 10 ps margin) and 9.2 ps (B) tighter than the final report
set port_clock_late_limit 35  ;# ps after the port registers' mean clock arrival, inside sign-off's 41.65 (5% of the period)
set eco_slew_margin 15         ;# percent, sign-off (5% derates, its own extraction) read a hub input pin 0.5 ps over its 303.5 ps slew limit
