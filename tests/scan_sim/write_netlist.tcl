read_db $::env(SCAN_SIM_DB)
write_verilog $::env(SCAN_SIM_OUT)
