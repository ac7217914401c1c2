read_db $::env(SRCH_IN)
write_verilog $::env(SRCH_OUT)/srch_placed.v
