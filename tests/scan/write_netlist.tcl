# Placed netlist for the scan flush

read_db $::env(PLACE_DB)

# Taps, fill and decap have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
