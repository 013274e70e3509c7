set previous_stage 1_floorplan
source $::env(FLOW_COMMON)/open.tcl
source [file dirname [info script]]/settings.tcl
source $::env(FLOW_COMMON)/geometry.tcl

# PARTITIONS BY MASTER
# The slices are mirrored so that every hub corner holds the same pins, and
# the hub stands between them with a plain channel on each side.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {gmc_slice gmc_dist}} {
    continue
  }
  set name [$inst getName]
  if {![info exists location($revision,$name)]} {
    error "MACROS: partition $name has no place in the floorplan"
  }
  lassign $location($revision,$name) x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  incr placed
}
if {$placed != 5} {
  error "MACROS: expected four slices and the hub, placed $placed partitions"
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

write_db $::env(FLOW_DIR)/2_macros.odb
write_def $::env(FLOW_DIR)/2_macros.def
