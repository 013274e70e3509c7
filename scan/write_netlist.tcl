read_db $::env(FLOW_DIR)/$::env(SCAN_STAGE).odb
write_verilog $::env(FLOW_DIR)/$::env(SCAN_STAGE).v
