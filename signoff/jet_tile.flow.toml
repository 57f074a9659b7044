[files]
synth = "build/jet_tile/1_synth.v"
odb = "build/jet_tile/6_final.odb"
gds = "build/jet_tile/6_final.gds"

[[allow]]
what = "constant_output"
names = [
  "tower_out[300]", "tower_out[301]", "tower_out[302]", "tower_out[303]", "tower_out[304]", "tower_out[305]", "tower_out[306]", "tower_out[307]",
  "tower_out[308]", "tower_out[309]", "tower_out[310]", "tower_out[311]", "tower_out[312]", "tower_out[313]", "tower_out[314]", "tower_out[315]",
  "tower_out[316]", "tower_out[317]", "tower_out[318]", "tower_out[319]", "tower_out[320]", "tower_out[321]", "tower_out[322]", "tower_out[323]",
  "tower_out[324]", "tower_out[325]", "tower_out[326]", "tower_out[327]", "tower_out[328]", "tower_out[329]", "tower_out[330]", "tower_out[331]",
  "tower_out[332]", "tower_out[333]", "tower_out[334]", "tower_out[335]", "tower_out[336]", "tower_out[337]", "tower_out[338]", "tower_out[339]",
  "tower_out[340]", "tower_out[341]", "tower_out[342]", "tower_out[343]", "tower_out[344]", "tower_out[345]", "tower_out[346]", "tower_out[347]",
  "tower_out[348]", "tower_out[349]", "tower_out[350]", "tower_out[351]", "tower_out[352]", "tower_out[353]", "tower_out[354]", "tower_out[355]",
  "tower_out[356]", "tower_out[357]", "tower_out[358]", "tower_out[359]", "tower_out[360]", "tower_out[361]", "tower_out[362]", "tower_out[363]",
  "tower_out[364]", "tower_out[365]", "tower_out[366]", "tower_out[367]", "tower_out[368]", "tower_out[369]", "tower_out[370]", "tower_out[371]",
  "tower_out[372]", "tower_out[373]", "tower_out[374]", "tower_out[375]", "tower_out[376]", "tower_out[377]", "tower_out[378]", "tower_out[379]",
  "tower_out[380]", "tower_out[381]", "tower_out[382]", "tower_out[383]", "tower_out[384]", "tower_out[385]", "tower_out[386]", "tower_out[387]",
  "tower_out[388]", "tower_out[389]", "tower_out[390]", "tower_out[391]", "tower_out[392]", "tower_out[393]", "tower_out[394]", "tower_out[395]",
  "tower_out[396]", "tower_out[397]", "tower_out[398]", "tower_out[399]"
]
reason = "tower_out slot 3 is low by the interface, since the one-slot shift leaves no input slot to fill it"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.040, 0.500]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.040, 4.100]
output_ns = [0.0, 6.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/jet_tile_drive.sdc", "constraints/jet_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jet_tile_drive.sdc", "constraints/jet_tile.sdc"]

[power]
# crossings of the top's M7 straps with the M6 supply pins, written by
# flow/top/tile_power_sources.tcl from the top's grid, and compared by make array-final
sources.VSS = [
  ["M6", 1.728, 1.350],
  ["M6", 8.640, 1.350],
  ["M6", 15.552, 1.350],
  ["M6", 22.464, 1.350],
  ["M6", 29.376, 1.350],
  ["M6", 36.288, 1.350],
  ["M6", 43.200, 1.350],
  ["M6", 50.112, 1.350],
  ["M6", 57.024, 1.350],
  ["M6", 1.728, 5.670],
  ["M6", 8.640, 5.670],
  ["M6", 15.552, 5.670],
  ["M6", 22.464, 5.670],
  ["M6", 29.376, 5.670],
  ["M6", 36.288, 5.670],
  ["M6", 43.200, 5.670],
  ["M6", 50.112, 5.670],
  ["M6", 57.024, 5.670],
  ["M6", 1.728, 9.990],
  ["M6", 8.640, 9.990],
  ["M6", 15.552, 9.990],
  ["M6", 22.464, 9.990],
  ["M6", 29.376, 9.990],
  ["M6", 36.288, 9.990],
  ["M6", 43.200, 9.990],
  ["M6", 50.112, 9.990],
  ["M6", 57.024, 9.990],
  ["M6", 1.728, 14.310],
  ["M6", 8.640, 14.310],
  ["M6", 15.552, 14.310],
  ["M6", 22.464, 14.310],
  ["M6", 29.376, 14.310],
  ["M6", 36.288, 14.310],
  ["M6", 43.200, 14.310],
  ["M6", 50.112, 14.310],
  ["M6", 57.024, 14.310],
  ["M6", 1.728, 18.630],
  ["M6", 8.640, 18.630],
  ["M6", 15.552, 18.630],
  ["M6", 22.464, 18.630],
  ["M6", 29.376, 18.630],
  ["M6", 36.288, 18.630],
  ["M6", 43.200, 18.630],
  ["M6", 50.112, 18.630],
  ["M6", 57.024, 18.630],
  ["M6", 1.728, 22.950],
  ["M6", 8.640, 22.950],
  ["M6", 15.552, 22.950],
  ["M6", 22.464, 22.950],
  ["M6", 29.376, 22.950],
  ["M6", 36.288, 22.950],
  ["M6", 43.200, 22.950],
  ["M6", 50.112, 22.950],
  ["M6", 57.024, 22.950],
  ["M6", 1.728, 27.270],
  ["M6", 8.640, 27.270],
  ["M6", 15.552, 27.270],
  ["M6", 22.464, 27.270],
  ["M6", 29.376, 27.270],
  ["M6", 36.288, 27.270],
  ["M6", 43.200, 27.270],
  ["M6", 50.112, 27.270],
  ["M6", 57.024, 27.270],
  ["M6", 1.728, 31.590],
  ["M6", 8.640, 31.590],
  ["M6", 15.552, 31.590],
  ["M6", 22.464, 31.590],
  ["M6", 29.376, 31.590],
  ["M6", 36.288, 31.590],
  ["M6", 43.200, 31.590],
  ["M6", 50.112, 31.590],
  ["M6", 57.024, 31.590],
  ["M6", 1.728, 35.910],
  ["M6", 8.640, 35.910],
  ["M6", 15.552, 35.910],
  ["M6", 22.464, 35.910],
  ["M6", 29.376, 35.910],
  ["M6", 36.288, 35.910],
  ["M6", 43.200, 35.910],
  ["M6", 50.112, 35.910],
  ["M6", 57.024, 35.910],
  ["M6", 1.728, 40.230],
  ["M6", 8.640, 40.230],
  ["M6", 15.552, 40.230],
  ["M6", 22.464, 40.230],
  ["M6", 29.376, 40.230],
  ["M6", 36.288, 40.230],
  ["M6", 43.200, 40.230],
  ["M6", 50.112, 40.230],
  ["M6", 57.024, 40.230],
  ["M6", 1.728, 44.550],
  ["M6", 8.640, 44.550],
  ["M6", 15.552, 44.550],
  ["M6", 22.464, 44.550],
  ["M6", 29.376, 44.550],
  ["M6", 36.288, 44.550],
  ["M6", 43.200, 44.550],
  ["M6", 50.112, 44.550],
  ["M6", 57.024, 44.550],
  ["M6", 1.728, 48.870],
  ["M6", 8.640, 48.870],
  ["M6", 15.552, 48.870],
  ["M6", 22.464, 48.870],
  ["M6", 29.376, 48.870],
  ["M6", 36.288, 48.870],
  ["M6", 43.200, 48.870],
  ["M6", 50.112, 48.870],
  ["M6", 57.024, 48.870],
  ["M6", 1.728, 53.190],
  ["M6", 8.640, 53.190],
  ["M6", 15.552, 53.190],
  ["M6", 22.464, 53.190],
  ["M6", 29.376, 53.190],
  ["M6", 36.288, 53.190],
  ["M6", 43.200, 53.190],
  ["M6", 50.112, 53.190],
  ["M6", 57.024, 53.190],
  ["M6", 1.728, 57.510],
  ["M6", 8.640, 57.510],
  ["M6", 15.552, 57.510],
  ["M6", 22.464, 57.510],
  ["M6", 29.376, 57.510],
  ["M6", 36.288, 57.510],
  ["M6", 43.200, 57.510],
  ["M6", 50.112, 57.510],
  ["M6", 57.024, 57.510],
  ["M6", 1.728, 61.830],
  ["M6", 8.640, 61.830],
  ["M6", 15.552, 61.830],
  ["M6", 22.464, 61.830],
  ["M6", 29.376, 61.830],
  ["M6", 36.288, 61.830],
  ["M6", 43.200, 61.830],
  ["M6", 50.112, 61.830],
  ["M6", 57.024, 61.830],
  ["M6", 1.728, 66.150],
  ["M6", 8.640, 66.150],
  ["M6", 15.552, 66.150],
  ["M6", 22.464, 66.150],
  ["M6", 29.376, 66.150],
  ["M6", 36.288, 66.150],
  ["M6", 43.200, 66.150],
  ["M6", 50.112, 66.150],
  ["M6", 57.024, 66.150],
  ["M6", 1.728, 70.470],
  ["M6", 8.640, 70.470],
  ["M6", 15.552, 70.470],
  ["M6", 22.464, 70.470],
  ["M6", 29.376, 70.470],
  ["M6", 36.288, 70.470],
  ["M6", 43.200, 70.470],
  ["M6", 50.112, 70.470],
  ["M6", 57.024, 70.470],
  ["M6", 1.728, 74.790],
  ["M6", 8.640, 74.790],
  ["M6", 15.552, 74.790],
  ["M6", 22.464, 74.790],
  ["M6", 29.376, 74.790],
  ["M6", 36.288, 74.790],
  ["M6", 43.200, 74.790],
  ["M6", 50.112, 74.790],
  ["M6", 57.024, 74.790],
  ["M6", 1.728, 79.110],
  ["M6", 8.640, 79.110],
  ["M6", 15.552, 79.110],
  ["M6", 22.464, 79.110],
  ["M6", 29.376, 79.110],
  ["M6", 36.288, 79.110],
  ["M6", 43.200, 79.110],
  ["M6", 50.112, 79.110],
  ["M6", 57.024, 79.110],
  ["M6", 1.728, 83.430],
  ["M6", 8.640, 83.430],
  ["M6", 15.552, 83.430],
  ["M6", 22.464, 83.430],
  ["M6", 29.376, 83.430],
  ["M6", 36.288, 83.430],
  ["M6", 43.200, 83.430],
  ["M6", 50.112, 83.430],
  ["M6", 57.024, 83.430],
  ["M6", 1.728, 87.750],
  ["M6", 8.640, 87.750],
  ["M6", 15.552, 87.750],
  ["M6", 22.464, 87.750],
  ["M6", 29.376, 87.750],
  ["M6", 36.288, 87.750],
  ["M6", 43.200, 87.750],
  ["M6", 50.112, 87.750],
  ["M6", 57.024, 87.750],
  ["M6", 1.728, 92.070],
  ["M6", 8.640, 92.070],
  ["M6", 15.552, 92.070],
  ["M6", 22.464, 92.070],
  ["M6", 29.376, 92.070],
  ["M6", 36.288, 92.070],
  ["M6", 43.200, 92.070],
  ["M6", 50.112, 92.070],
  ["M6", 57.024, 92.070],
  ["M6", 1.728, 96.390],
  ["M6", 8.640, 96.390],
  ["M6", 15.552, 96.390],
  ["M6", 22.464, 96.390],
  ["M6", 29.376, 96.390],
  ["M6", 36.288, 96.390],
  ["M6", 43.200, 96.390],
  ["M6", 50.112, 96.390],
  ["M6", 57.024, 96.390]
]
sources.VDD = [
  ["M6", 2.816, 1.734],
  ["M6", 9.728, 1.734],
  ["M6", 16.640, 1.734],
  ["M6", 23.552, 1.734],
  ["M6", 30.464, 1.734],
  ["M6", 37.376, 1.734],
  ["M6", 44.288, 1.734],
  ["M6", 51.200, 1.734],
  ["M6", 58.112, 1.734],
  ["M6", 2.816, 6.054],
  ["M6", 9.728, 6.054],
  ["M6", 16.640, 6.054],
  ["M6", 23.552, 6.054],
  ["M6", 30.464, 6.054],
  ["M6", 37.376, 6.054],
  ["M6", 44.288, 6.054],
  ["M6", 51.200, 6.054],
  ["M6", 58.112, 6.054],
  ["M6", 2.816, 10.374],
  ["M6", 9.728, 10.374],
  ["M6", 16.640, 10.374],
  ["M6", 23.552, 10.374],
  ["M6", 30.464, 10.374],
  ["M6", 37.376, 10.374],
  ["M6", 44.288, 10.374],
  ["M6", 51.200, 10.374],
  ["M6", 58.112, 10.374],
  ["M6", 2.816, 14.694],
  ["M6", 9.728, 14.694],
  ["M6", 16.640, 14.694],
  ["M6", 23.552, 14.694],
  ["M6", 30.464, 14.694],
  ["M6", 37.376, 14.694],
  ["M6", 44.288, 14.694],
  ["M6", 51.200, 14.694],
  ["M6", 58.112, 14.694],
  ["M6", 2.816, 19.014],
  ["M6", 9.728, 19.014],
  ["M6", 16.640, 19.014],
  ["M6", 23.552, 19.014],
  ["M6", 30.464, 19.014],
  ["M6", 37.376, 19.014],
  ["M6", 44.288, 19.014],
  ["M6", 51.200, 19.014],
  ["M6", 58.112, 19.014],
  ["M6", 2.816, 23.334],
  ["M6", 9.728, 23.334],
  ["M6", 16.640, 23.334],
  ["M6", 23.552, 23.334],
  ["M6", 30.464, 23.334],
  ["M6", 37.376, 23.334],
  ["M6", 44.288, 23.334],
  ["M6", 51.200, 23.334],
  ["M6", 58.112, 23.334],
  ["M6", 2.816, 27.654],
  ["M6", 9.728, 27.654],
  ["M6", 16.640, 27.654],
  ["M6", 23.552, 27.654],
  ["M6", 30.464, 27.654],
  ["M6", 37.376, 27.654],
  ["M6", 44.288, 27.654],
  ["M6", 51.200, 27.654],
  ["M6", 58.112, 27.654],
  ["M6", 2.816, 31.974],
  ["M6", 9.728, 31.974],
  ["M6", 16.640, 31.974],
  ["M6", 23.552, 31.974],
  ["M6", 30.464, 31.974],
  ["M6", 37.376, 31.974],
  ["M6", 44.288, 31.974],
  ["M6", 51.200, 31.974],
  ["M6", 58.112, 31.974],
  ["M6", 2.816, 36.294],
  ["M6", 9.728, 36.294],
  ["M6", 16.640, 36.294],
  ["M6", 23.552, 36.294],
  ["M6", 30.464, 36.294],
  ["M6", 37.376, 36.294],
  ["M6", 44.288, 36.294],
  ["M6", 51.200, 36.294],
  ["M6", 58.112, 36.294],
  ["M6", 2.816, 40.614],
  ["M6", 9.728, 40.614],
  ["M6", 16.640, 40.614],
  ["M6", 23.552, 40.614],
  ["M6", 30.464, 40.614],
  ["M6", 37.376, 40.614],
  ["M6", 44.288, 40.614],
  ["M6", 51.200, 40.614],
  ["M6", 58.112, 40.614],
  ["M6", 2.816, 44.934],
  ["M6", 9.728, 44.934],
  ["M6", 16.640, 44.934],
  ["M6", 23.552, 44.934],
  ["M6", 30.464, 44.934],
  ["M6", 37.376, 44.934],
  ["M6", 44.288, 44.934],
  ["M6", 51.200, 44.934],
  ["M6", 58.112, 44.934],
  ["M6", 2.816, 49.254],
  ["M6", 9.728, 49.254],
  ["M6", 16.640, 49.254],
  ["M6", 23.552, 49.254],
  ["M6", 30.464, 49.254],
  ["M6", 37.376, 49.254],
  ["M6", 44.288, 49.254],
  ["M6", 51.200, 49.254],
  ["M6", 58.112, 49.254],
  ["M6", 2.816, 53.574],
  ["M6", 9.728, 53.574],
  ["M6", 16.640, 53.574],
  ["M6", 23.552, 53.574],
  ["M6", 30.464, 53.574],
  ["M6", 37.376, 53.574],
  ["M6", 44.288, 53.574],
  ["M6", 51.200, 53.574],
  ["M6", 58.112, 53.574],
  ["M6", 2.816, 57.894],
  ["M6", 9.728, 57.894],
  ["M6", 16.640, 57.894],
  ["M6", 23.552, 57.894],
  ["M6", 30.464, 57.894],
  ["M6", 37.376, 57.894],
  ["M6", 44.288, 57.894],
  ["M6", 51.200, 57.894],
  ["M6", 58.112, 57.894],
  ["M6", 2.816, 62.214],
  ["M6", 9.728, 62.214],
  ["M6", 16.640, 62.214],
  ["M6", 23.552, 62.214],
  ["M6", 30.464, 62.214],
  ["M6", 37.376, 62.214],
  ["M6", 44.288, 62.214],
  ["M6", 51.200, 62.214],
  ["M6", 58.112, 62.214],
  ["M6", 2.816, 66.534],
  ["M6", 9.728, 66.534],
  ["M6", 16.640, 66.534],
  ["M6", 23.552, 66.534],
  ["M6", 30.464, 66.534],
  ["M6", 37.376, 66.534],
  ["M6", 44.288, 66.534],
  ["M6", 51.200, 66.534],
  ["M6", 58.112, 66.534],
  ["M6", 2.816, 70.854],
  ["M6", 9.728, 70.854],
  ["M6", 16.640, 70.854],
  ["M6", 23.552, 70.854],
  ["M6", 30.464, 70.854],
  ["M6", 37.376, 70.854],
  ["M6", 44.288, 70.854],
  ["M6", 51.200, 70.854],
  ["M6", 58.112, 70.854],
  ["M6", 2.816, 75.174],
  ["M6", 9.728, 75.174],
  ["M6", 16.640, 75.174],
  ["M6", 23.552, 75.174],
  ["M6", 30.464, 75.174],
  ["M6", 37.376, 75.174],
  ["M6", 44.288, 75.174],
  ["M6", 51.200, 75.174],
  ["M6", 58.112, 75.174],
  ["M6", 2.816, 79.494],
  ["M6", 9.728, 79.494],
  ["M6", 16.640, 79.494],
  ["M6", 23.552, 79.494],
  ["M6", 30.464, 79.494],
  ["M6", 37.376, 79.494],
  ["M6", 44.288, 79.494],
  ["M6", 51.200, 79.494],
  ["M6", 58.112, 79.494],
  ["M6", 2.816, 83.814],
  ["M6", 9.728, 83.814],
  ["M6", 16.640, 83.814],
  ["M6", 23.552, 83.814],
  ["M6", 30.464, 83.814],
  ["M6", 37.376, 83.814],
  ["M6", 44.288, 83.814],
  ["M6", 51.200, 83.814],
  ["M6", 58.112, 83.814],
  ["M6", 2.816, 88.134],
  ["M6", 9.728, 88.134],
  ["M6", 16.640, 88.134],
  ["M6", 23.552, 88.134],
  ["M6", 30.464, 88.134],
  ["M6", 37.376, 88.134],
  ["M6", 44.288, 88.134],
  ["M6", 51.200, 88.134],
  ["M6", 58.112, 88.134],
  ["M6", 2.816, 92.454],
  ["M6", 9.728, 92.454],
  ["M6", 16.640, 92.454],
  ["M6", 23.552, 92.454],
  ["M6", 30.464, 92.454],
  ["M6", 37.376, 92.454],
  ["M6", 44.288, 92.454],
  ["M6", 51.200, 92.454],
  ["M6", 58.112, 92.454],
  ["M6", 2.816, 96.774],
  ["M6", 9.728, 96.774],
  ["M6", 16.640, 96.774],
  ["M6", 23.552, 96.774],
  ["M6", 30.464, 96.774],
  ["M6", 37.376, 96.774],
  ["M6", 44.288, 96.774],
  ["M6", 51.200, 96.774],
  ["M6", 58.112, 96.774]
]
