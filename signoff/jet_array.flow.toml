[[macro]]
name = "jet_tile"
lef = "build/jet_tile/views/jet_tile.lef"
gds = "build/jet_tile/6_final.gds"
lib = { slow = "build/jet_tile/views/jet_tile_ss.lib", typical = "build/jet_tile/views/jet_tile_tt.lib", fast = "build/jet_tile/views/jet_tile_ff.lib" }

[files]
synth = "build/jet_array/1_synth.v"
odb = "build/jet_array/6_final.odb"
gds = "build/jet_array/6_final.gds"

[power]
# only a typical view of the SRAM exists, and the plan takes each at 1.5 mW
macro_mw.fakeram_256x64 = 1.5
# bumps of 16 um on a 50 um grid a rail, one feed point on each M9 strap of
# the rail under a bump, written by flow/top/power_sources.tcl
sources.VDD = [
  ["M9", 22.400, 25.000],
  ["M9", 73.600, 25.000],
  ["M9", 124.800, 25.000],
  ["M9", 176.000, 25.000],
  ["M9", 227.200, 25.000],
  ["M9", 278.400, 25.000],
  ["M9", 22.400, 75.000],
  ["M9", 73.600, 75.000],
  ["M9", 124.800, 75.000],
  ["M9", 176.000, 75.000],
  ["M9", 227.200, 75.000],
  ["M9", 278.400, 75.000],
  ["M9", 22.400, 125.000],
  ["M9", 73.600, 125.000],
  ["M9", 124.800, 125.000],
  ["M9", 176.000, 125.000],
  ["M9", 227.200, 125.000],
  ["M9", 278.400, 125.000],
  ["M9", 22.400, 175.000],
  ["M9", 73.600, 175.000],
  ["M9", 124.800, 175.000],
  ["M9", 176.000, 175.000],
  ["M9", 227.200, 175.000],
  ["M9", 278.400, 175.000],
  ["M9", 22.400, 225.000],
  ["M9", 73.600, 225.000],
  ["M9", 124.800, 225.000],
  ["M9", 176.000, 225.000],
  ["M9", 227.200, 225.000],
  ["M9", 278.400, 225.000],
  ["M9", 22.400, 275.000],
  ["M9", 73.600, 275.000],
  ["M9", 124.800, 275.000],
  ["M9", 176.000, 275.000],
  ["M9", 227.200, 275.000],
  ["M9", 278.400, 275.000],
  ["M9", 22.400, 325.000],
  ["M9", 73.600, 325.000],
  ["M9", 124.800, 325.000],
  ["M9", 176.000, 325.000],
  ["M9", 227.200, 325.000],
  ["M9", 278.400, 325.000],
  ["M9", 22.400, 375.000],
  ["M9", 73.600, 375.000],
  ["M9", 124.800, 375.000],
  ["M9", 176.000, 375.000],
  ["M9", 227.200, 375.000],
  ["M9", 278.400, 375.000]
]
sources.VSS = [
  ["M9", 44.800, 50.000],
  ["M9", 57.600, 50.000],
  ["M9", 96.000, 50.000],
  ["M9", 147.200, 50.000],
  ["M9", 198.400, 50.000],
  ["M9", 249.600, 50.000],
  ["M9", 44.800, 100.000],
  ["M9", 57.600, 100.000],
  ["M9", 96.000, 100.000],
  ["M9", 147.200, 100.000],
  ["M9", 198.400, 100.000],
  ["M9", 249.600, 100.000],
  ["M9", 44.800, 150.000],
  ["M9", 57.600, 150.000],
  ["M9", 96.000, 150.000],
  ["M9", 147.200, 150.000],
  ["M9", 198.400, 150.000],
  ["M9", 249.600, 150.000],
  ["M9", 44.800, 200.000],
  ["M9", 57.600, 200.000],
  ["M9", 96.000, 200.000],
  ["M9", 147.200, 200.000],
  ["M9", 198.400, 200.000],
  ["M9", 249.600, 200.000],
  ["M9", 44.800, 250.000],
  ["M9", 57.600, 250.000],
  ["M9", 96.000, 250.000],
  ["M9", 147.200, 250.000],
  ["M9", 198.400, 250.000],
  ["M9", 249.600, 250.000],
  ["M9", 44.800, 300.000],
  ["M9", 57.600, 300.000],
  ["M9", 96.000, 300.000],
  ["M9", 147.200, 300.000],
  ["M9", 198.400, 300.000],
  ["M9", 249.600, 300.000],
  ["M9", 44.800, 350.000],
  ["M9", 57.600, 350.000],
  ["M9", 96.000, 350.000],
  ["M9", 147.200, 350.000],
  ["M9", 198.400, 350.000],
  ["M9", 249.600, 350.000],
  ["M9", 44.800, 400.000],
  ["M9", 57.600, 400.000],
  ["M9", 96.000, 400.000],
  ["M9", 147.200, 400.000],
  ["M9", 198.400, 400.000],
  ["M9", 249.600, 400.000]
]
