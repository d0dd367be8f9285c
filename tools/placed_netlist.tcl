read_db $::env(PLACED_DB)
write_verilog -remove_cells {TAPCELL*} $::env(PLACED_NETLIST)
