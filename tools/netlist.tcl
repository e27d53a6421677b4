read_db $::env(ALIC_IN)
write_verilog $::env(ALIC_OUT)
