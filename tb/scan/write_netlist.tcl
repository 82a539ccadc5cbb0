# Netlist of a database for scan simulation

# Leave out the physical cells, which have no logic
read_db $::env(DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
