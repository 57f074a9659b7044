name = "jet_array"
include = ["signoff/jet_array.limits.toml", "signoff/jet_array.common.toml"]

# the tile by its RTL ports alone, for the early run on the synthesised netlist
[[macro]]
name = "jet_tile"
