# FLOORPLAN
set site asap7sc7p5t

# TAPS
set tap_distance 25

# PINS
set pin_edge_margin 0.5

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.70
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set routing_adjustment 0.25

# PORT BUFFERS
set port_buffer_cell BUFx2_ASAP7_75t_R
set clock_ports {clk}

# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 25          ;# ps, inside the 30 ps that port registers may stray from the mean

# TIMING REPAIR
set setup_margin 10            ;# ps, for the wires that routing adds
set hold_margin 15             ;# ps, flat timing at the top reads hold 4 to 6 ps worse

# DETAILED ROUTE
set fill_cells {}                ;# every threshold, since a gap takes its neighbours' implant
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set route_iterations 64
