read_db $::env(FLOW_DIR)/$previous_stage.odb
source $::env(FLOW_COMMON)/liberty.tcl
