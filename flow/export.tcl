read_db $::env(ODB_IN)
write_def $::env(DEF_OUT)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
