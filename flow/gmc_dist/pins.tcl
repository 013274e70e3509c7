set previous_stage 2_macros
source $::env(FLOW_COMMON)/open.tcl
source [file dirname [info script]]/settings.tcl
source $::env(FLOW_COMMON)/geometry.tcl
source $::env(FLOW_COMMON)/pins.tcl

# SLICE FACES
# Each slice faces the hub above or below the band. Its bank signals start
# at the band and run outward, in the order the slice uses.
set band_top [expr {$hub_face + $band}]
set layers $pin_layers(partition,horizontal)
set margin $pin_edge_margin
place_ordered_pins [bank_face 0 8] left [expr {$band_top + $margin}] [expr {$hub_height - $margin}] $layers
place_ordered_pins [bank_face 2 8] left [expr {$hub_face - $margin}] $margin $layers
place_ordered_pins [bank_face 1 8] right [expr {$band_top + $margin}] [expr {$hub_height - $margin}] $layers
place_ordered_pins [bank_face 3 8] right [expr {$hub_face - $margin}] $margin $layers

# MICROMAP CLIENTS IN THE BAND
place_ordered_pins [client_group {6 7} gmc_dist] right [expr {$hub_face + $margin}] [expr {$band_top - $margin}] $layers

# NORTH CLIENTS
place_ordered_pins [client_group {0 1 2 3 4 5} gmc_dist] top $margin [expr {$hub_width($revision) - $margin}] \
  $pin_layers(partition,vertical)

# QUOTA INTO THE BAND
# One quota bus serves all four slices, so it leaves at the west end of the
# band and the top fans it out.
place_ordered_pins [port_bits quota] left [expr {$hub_face + $margin}] [expr {$band_top - $margin}] $layers

# SEQUENCER, REGISTERS, CLOCK AND SCAN FROM THE SOUTH
place_ordered_pins [unplaced_bits] bottom $margin [expr {$hub_width($revision) - $margin}] $pin_layers(partition,vertical)

write_db $::env(FLOW_DIR)/3_pins.odb
write_def $::env(FLOW_DIR)/3_pins.def
