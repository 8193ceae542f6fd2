read_db $::env(ODB_IN)
write_def $::env(DEF_OUT)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
