set previous_stage 4_pdn
source $::env(FLOW_COMMON)/open.tcl

# ABSTRACT
# Every layer that the partition uses is blocked over its whole area, so the
# top routes over it on M7 and above only.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN).lef
