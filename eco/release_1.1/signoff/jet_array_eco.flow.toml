[[macro]]
name = "jet_tile"
lef = "build/jet_tile/views/jet_tile.lef"
gds = "build/jet_tile/6_final.gds"
lib = { slow = "build/jet_tile/views/jet_tile_ss.lib", typical = "build/jet_tile/views/jet_tile_tt.lib", fast = "build/jet_tile/views/jet_tile_ff.lib" }

[files]
synth = "build/eco/synth/1_synth.v"
odb = "build/eco/jet_array/6_final.odb"
gds = "build/eco/jet_array/6_final.gds"

[power]
# only a typical view of the SRAM exists, and the plan takes each at 1.5 mW
macro_mw.fakeram_256x64 = 1.5
# bumps of 16 um on a 50 um grid a rail, centred on the block, one feed point
# on each M9 strap of the rail under a bump, written by
# flow/top/power_sources.tcl
sources.VDD = [
  ["M9", 19.200, 38.840],
  ["M9", 25.600, 38.840],
  ["M9", 70.400, 38.840],
  ["M9", 76.800, 38.840],
  ["M9", 115.200, 38.840],
  ["M9", 121.600, 38.840],
  ["M9", 128.000, 38.840],
  ["M9", 166.400, 38.840],
  ["M9", 172.800, 38.840],
  ["M9", 179.200, 38.840],
  ["M9", 217.600, 38.840],
  ["M9", 224.000, 38.840],
  ["M9", 230.400, 38.840],
  ["M9", 268.800, 38.840],
  ["M9", 275.200, 38.840],
  ["M9", 19.200, 88.840],
  ["M9", 25.600, 88.840],
  ["M9", 70.400, 88.840],
  ["M9", 76.800, 88.840],
  ["M9", 115.200, 88.840],
  ["M9", 121.600, 88.840],
  ["M9", 128.000, 88.840],
  ["M9", 166.400, 88.840],
  ["M9", 172.800, 88.840],
  ["M9", 179.200, 88.840],
  ["M9", 217.600, 88.840],
  ["M9", 224.000, 88.840],
  ["M9", 230.400, 88.840],
  ["M9", 268.800, 88.840],
  ["M9", 275.200, 88.840],
  ["M9", 19.200, 138.840],
  ["M9", 25.600, 138.840],
  ["M9", 70.400, 138.840],
  ["M9", 76.800, 138.840],
  ["M9", 115.200, 138.840],
  ["M9", 121.600, 138.840],
  ["M9", 128.000, 138.840],
  ["M9", 166.400, 138.840],
  ["M9", 172.800, 138.840],
  ["M9", 179.200, 138.840],
  ["M9", 217.600, 138.840],
  ["M9", 224.000, 138.840],
  ["M9", 230.400, 138.840],
  ["M9", 268.800, 138.840],
  ["M9", 275.200, 138.840],
  ["M9", 19.200, 188.840],
  ["M9", 25.600, 188.840],
  ["M9", 70.400, 188.840],
  ["M9", 76.800, 188.840],
  ["M9", 115.200, 188.840],
  ["M9", 121.600, 188.840],
  ["M9", 128.000, 188.840],
  ["M9", 166.400, 188.840],
  ["M9", 172.800, 188.840],
  ["M9", 179.200, 188.840],
  ["M9", 217.600, 188.840],
  ["M9", 224.000, 188.840],
  ["M9", 230.400, 188.840],
  ["M9", 268.800, 188.840],
  ["M9", 275.200, 188.840],
  ["M9", 19.200, 238.840],
  ["M9", 25.600, 238.840],
  ["M9", 70.400, 238.840],
  ["M9", 76.800, 238.840],
  ["M9", 115.200, 238.840],
  ["M9", 121.600, 238.840],
  ["M9", 128.000, 238.840],
  ["M9", 166.400, 238.840],
  ["M9", 172.800, 238.840],
  ["M9", 179.200, 238.840],
  ["M9", 217.600, 238.840],
  ["M9", 224.000, 238.840],
  ["M9", 230.400, 238.840],
  ["M9", 268.800, 238.840],
  ["M9", 275.200, 238.840],
  ["M9", 19.200, 288.840],
  ["M9", 25.600, 288.840],
  ["M9", 70.400, 288.840],
  ["M9", 76.800, 288.840],
  ["M9", 115.200, 288.840],
  ["M9", 121.600, 288.840],
  ["M9", 128.000, 288.840],
  ["M9", 166.400, 288.840],
  ["M9", 172.800, 288.840],
  ["M9", 179.200, 288.840],
  ["M9", 217.600, 288.840],
  ["M9", 224.000, 288.840],
  ["M9", 230.400, 288.840],
  ["M9", 268.800, 288.840],
  ["M9", 275.200, 288.840],
  ["M9", 19.200, 338.840],
  ["M9", 25.600, 338.840],
  ["M9", 70.400, 338.840],
  ["M9", 76.800, 338.840],
  ["M9", 115.200, 338.840],
  ["M9", 121.600, 338.840],
  ["M9", 128.000, 338.840],
  ["M9", 166.400, 338.840],
  ["M9", 172.800, 338.840],
  ["M9", 179.200, 338.840],
  ["M9", 217.600, 338.840],
  ["M9", 224.000, 338.840],
  ["M9", 230.400, 338.840],
  ["M9", 268.800, 338.840],
  ["M9", 275.200, 338.840],
  ["M9", 19.200, 388.840],
  ["M9", 25.600, 388.840],
  ["M9", 70.400, 388.840],
  ["M9", 76.800, 388.840],
  ["M9", 115.200, 388.840],
  ["M9", 121.600, 388.840],
  ["M9", 128.000, 388.840],
  ["M9", 166.400, 388.840],
  ["M9", 172.800, 388.840],
  ["M9", 179.200, 388.840],
  ["M9", 217.600, 388.840],
  ["M9", 224.000, 388.840],
  ["M9", 230.400, 388.840],
  ["M9", 268.800, 388.840],
  ["M9", 275.200, 388.840]
]
sources.VSS = [
  ["M9", 41.600, 13.840],
  ["M9", 48.000, 13.840],
  ["M9", 54.400, 13.840],
  ["M9", 92.800, 13.840],
  ["M9", 99.200, 13.840],
  ["M9", 105.600, 13.840],
  ["M9", 144.000, 13.840],
  ["M9", 150.400, 13.840],
  ["M9", 195.200, 13.840],
  ["M9", 201.600, 13.840],
  ["M9", 240.000, 13.840],
  ["M9", 246.400, 13.840],
  ["M9", 252.800, 13.840],
  ["M9", 41.600, 63.840],
  ["M9", 48.000, 63.840],
  ["M9", 54.400, 63.840],
  ["M9", 92.800, 63.840],
  ["M9", 99.200, 63.840],
  ["M9", 105.600, 63.840],
  ["M9", 144.000, 63.840],
  ["M9", 150.400, 63.840],
  ["M9", 195.200, 63.840],
  ["M9", 201.600, 63.840],
  ["M9", 240.000, 63.840],
  ["M9", 246.400, 63.840],
  ["M9", 252.800, 63.840],
  ["M9", 41.600, 113.840],
  ["M9", 48.000, 113.840],
  ["M9", 54.400, 113.840],
  ["M9", 92.800, 113.840],
  ["M9", 99.200, 113.840],
  ["M9", 105.600, 113.840],
  ["M9", 144.000, 113.840],
  ["M9", 150.400, 113.840],
  ["M9", 195.200, 113.840],
  ["M9", 201.600, 113.840],
  ["M9", 240.000, 113.840],
  ["M9", 246.400, 113.840],
  ["M9", 252.800, 113.840],
  ["M9", 41.600, 163.840],
  ["M9", 48.000, 163.840],
  ["M9", 54.400, 163.840],
  ["M9", 92.800, 163.840],
  ["M9", 99.200, 163.840],
  ["M9", 105.600, 163.840],
  ["M9", 144.000, 163.840],
  ["M9", 150.400, 163.840],
  ["M9", 195.200, 163.840],
  ["M9", 201.600, 163.840],
  ["M9", 240.000, 163.840],
  ["M9", 246.400, 163.840],
  ["M9", 252.800, 163.840],
  ["M9", 41.600, 213.840],
  ["M9", 48.000, 213.840],
  ["M9", 54.400, 213.840],
  ["M9", 92.800, 213.840],
  ["M9", 99.200, 213.840],
  ["M9", 105.600, 213.840],
  ["M9", 144.000, 213.840],
  ["M9", 150.400, 213.840],
  ["M9", 195.200, 213.840],
  ["M9", 201.600, 213.840],
  ["M9", 240.000, 213.840],
  ["M9", 246.400, 213.840],
  ["M9", 252.800, 213.840],
  ["M9", 41.600, 263.840],
  ["M9", 48.000, 263.840],
  ["M9", 54.400, 263.840],
  ["M9", 92.800, 263.840],
  ["M9", 99.200, 263.840],
  ["M9", 105.600, 263.840],
  ["M9", 144.000, 263.840],
  ["M9", 150.400, 263.840],
  ["M9", 195.200, 263.840],
  ["M9", 201.600, 263.840],
  ["M9", 240.000, 263.840],
  ["M9", 246.400, 263.840],
  ["M9", 252.800, 263.840],
  ["M9", 41.600, 313.840],
  ["M9", 48.000, 313.840],
  ["M9", 54.400, 313.840],
  ["M9", 92.800, 313.840],
  ["M9", 99.200, 313.840],
  ["M9", 105.600, 313.840],
  ["M9", 144.000, 313.840],
  ["M9", 150.400, 313.840],
  ["M9", 195.200, 313.840],
  ["M9", 201.600, 313.840],
  ["M9", 240.000, 313.840],
  ["M9", 246.400, 313.840],
  ["M9", 252.800, 313.840],
  ["M9", 41.600, 363.840],
  ["M9", 48.000, 363.840],
  ["M9", 54.400, 363.840],
  ["M9", 92.800, 363.840],
  ["M9", 99.200, 363.840],
  ["M9", 105.600, 363.840],
  ["M9", 144.000, 363.840],
  ["M9", 150.400, 363.840],
  ["M9", 195.200, 363.840],
  ["M9", 201.600, 363.840],
  ["M9", 240.000, 363.840],
  ["M9", 246.400, 363.840],
  ["M9", 252.800, 363.840],
  ["M9", 41.600, 413.840],
  ["M9", 48.000, 413.840],
  ["M9", 54.400, 413.840],
  ["M9", 92.800, 413.840],
  ["M9", 99.200, 413.840],
  ["M9", 105.600, 413.840],
  ["M9", 144.000, 413.840],
  ["M9", 150.400, 413.840],
  ["M9", 195.200, 413.840],
  ["M9", 201.600, 413.840],
  ["M9", 240.000, 413.840],
  ["M9", 246.400, 413.840],
  ["M9", 252.800, 413.840]
]
