set previous_stage 2_macros
source $::env(FLOW_COMMON)/open.tcl
source [file dirname [info script]]/settings.tcl
source $::env(FLOW_COMMON)/geometry.tcl
source $::env(FLOW_COMMON)/pins.tcl

# NORTH CLIENTS
# Triangle and state ports stand over the span that both revisions' hubs
# share, in the hub's own pin order.
set margin $pin_edge_margin
place_ordered_pins [client_group {0 1 2 3 4 5} gmc_top] top [expr {$north_low + $margin}] [expr {$north_high - $margin}] \
  $pin_layers(top,vertical)

# MICROMAP CLIENTS
place_ordered_pins [client_group {6 7} gmc_top] right [expr {$band_low + $margin}] [expr {$band_high - $margin}] \
  $pin_layers(top,horizontal)

# FILL AND MISS BELOW THE HUB
place_ordered_pins [port_bits {fill_* miss_*}] bottom [expr {$south_low + $margin}] [expr {$south_high - $margin}] \
  $pin_layers(top,vertical)

# REGISTERS, CLOCKS, RESETS AND SCAN
place_ordered_pins [unplaced_bits] left [expr {$band_low + $margin}] [expr {$band_high - $margin}] \
  $pin_layers(top,horizontal)

write_db $::env(FLOW_DIR)/3_pins.odb
write_def $::env(FLOW_DIR)/3_pins.def
