[[macro]]
name = "jet_tile"
lef = "build/jet_tile/views/jet_tile.lef"
gds = "build/jet_tile/6_final.gds"
lib = { slow = "build/jet_tile/views/jet_tile_ss.lib", typical = "build/jet_tile/views/jet_tile_tt.lib", fast = "build/jet_tile/views/jet_tile_ff.lib" }
