set previous_stage 2_macros
source $::env(FLOW_COMMON)/open.tcl
source [file dirname [info script]]/settings.tcl
source $::env(FLOW_COMMON)/geometry.tcl
source $::env(FLOW_COMMON)/pins.tcl

# HUB CORNER
# The south part of the east edge faces the hub across the channel. Requests,
# returns, credits and hit reports start at the band and run north.
set corner [bank_face 0 2]
place_ordered_pins $corner right $pin_edge_margin [expr {$hub_face - $pin_edge_margin}] $pin_layers(partition,horizontal)

# QUOTA FROM THE BAND
# The hub sends one quota bus to all slices through the band, which the south
# edge faces.
place_ordered_pins [port_bits quota] bottom [expr {$slice_width($revision) - $pin_edge_margin}] \
  [expr {$slice_width($revision) - $hub_face}] $quota_layers

# INNER EDGE
# The rest of the east edge faces the top region that carries the fill bus,
# the miss and op handshakes, clock, reset and scan.
set inner [unplaced_bits]
place_ordered_pins $inner right [expr {$hub_face + $pin_edge_margin}] [expr {$slice_height - $pin_edge_margin}] \
  $pin_layers(partition,horizontal)

write_db $::env(FLOW_DIR)/3_pins.odb
write_def $::env(FLOW_DIR)/3_pins.def
