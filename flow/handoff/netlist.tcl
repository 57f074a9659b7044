# Every cell, fill, taps and decaps included, with the supply connections
# that layout-versus-schematic needs.
read_db $::env(NETLIST_DB)
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
