set previous_stage 2_macros
source $::env(FLOW_COMMON)/open.tcl
source [file dirname [info script]]/settings.tcl
source $::env(FLOW_COMMON)/geometry.tcl
source $::env(FLOW_COMMON)/pins.tcl
suppress_message PPL 70

# HUB CORNER
# The south part of the east edge faces the hub across the channel. Requests,
# returns, credits and hit reports start at the band and run north.
set corner [bank_face 0 2]
place_ordered_pins $corner right $pin_edge_margin [expr {$hub_face - $pin_edge_margin}] $pin_layers(partition,horizontal)

# INNER EDGE
# Quota, fill beats, miss and op handshakes, busy, clock, reset and scan
# leave by the south edge next to the hub corner. It faces the band, which
# carries them to the top logic at the ends of the hub, so no slice's
# handshake has to go round the hub.
set inner [concat [port_bits quota] [lsearch -all -inline -not -glob [unplaced_bits] quota*]]
place_ordered_pins $inner bottom [expr {$slice_width($revision) - $pin_edge_margin}] \
  [expr {$slice_width($revision) - $pin_edge_margin - $inner_pin_span}] $inner_pin_layers

write_db $::env(FLOW_DIR)/3_pins.odb
write_def $::env(FLOW_DIR)/3_pins.def
