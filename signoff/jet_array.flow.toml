[[macro]]
name = "jet_tile"
lef = "build/jet_tile/views/jet_tile.lef"
gds = "build/jet_tile/6_final.gds"
lib = { slow = "build/jet_tile/views/jet_tile_ss.lib", typical = "build/jet_tile/views/jet_tile_tt.lib", fast = "build/jet_tile/views/jet_tile_ff.lib" }

[files]
synth = "build/jet_array/1_synth.v"
odb = "build/jet_array/6_final.odb"
gds = "build/jet_array/6_final.gds"
