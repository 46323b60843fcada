read_db $::env(ECO_BASE)
write_def $::env(ECO_START)
write_verilog -remove_cells {TAPCELL*} [file rootname $::env(ECO_START)].v
