set previous_stage 1_floorplan
source $::env(FLOW_COMMON)/open.tcl
source [file dirname [info script]]/settings.tcl

# TAPS
# The hub holds no macro, so this stage only places taps and endcaps.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

write_db $::env(FLOW_DIR)/2_macros.odb
write_def $::env(FLOW_DIR)/2_macros.def
