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
# flow/tile/power_sources.tcl
sources.VSS = [
  ["M6", 0.136, 1.350],
  ["M6", 6.912, 1.350],
  ["M6", 13.824, 1.350],
  ["M6", 20.736, 1.350],
  ["M6", 27.648, 1.350],
  ["M6", 34.560, 1.350],
  ["M6", 41.472, 1.350],
  ["M6", 48.384, 1.350],
  ["M6", 55.296, 1.350],
  ["M6", 62.208, 1.350],
  ["M6", 0.136, 5.670],
  ["M6", 6.912, 5.670],
  ["M6", 13.824, 5.670],
  ["M6", 20.736, 5.670],
  ["M6", 27.648, 5.670],
  ["M6", 34.560, 5.670],
  ["M6", 41.472, 5.670],
  ["M6", 48.384, 5.670],
  ["M6", 55.296, 5.670],
  ["M6", 62.208, 5.670],
  ["M6", 0.136, 9.990],
  ["M6", 6.912, 9.990],
  ["M6", 13.824, 9.990],
  ["M6", 20.736, 9.990],
  ["M6", 27.648, 9.990],
  ["M6", 34.560, 9.990],
  ["M6", 41.472, 9.990],
  ["M6", 48.384, 9.990],
  ["M6", 55.296, 9.990],
  ["M6", 62.208, 9.990],
  ["M6", 0.136, 14.310],
  ["M6", 6.912, 14.310],
  ["M6", 13.824, 14.310],
  ["M6", 20.736, 14.310],
  ["M6", 27.648, 14.310],
  ["M6", 34.560, 14.310],
  ["M6", 41.472, 14.310],
  ["M6", 48.384, 14.310],
  ["M6", 55.296, 14.310],
  ["M6", 62.208, 14.310],
  ["M6", 0.136, 18.630],
  ["M6", 6.912, 18.630],
  ["M6", 13.824, 18.630],
  ["M6", 20.736, 18.630],
  ["M6", 27.648, 18.630],
  ["M6", 34.560, 18.630],
  ["M6", 41.472, 18.630],
  ["M6", 48.384, 18.630],
  ["M6", 55.296, 18.630],
  ["M6", 62.208, 18.630],
  ["M6", 0.136, 22.950],
  ["M6", 6.912, 22.950],
  ["M6", 13.824, 22.950],
  ["M6", 20.736, 22.950],
  ["M6", 27.648, 22.950],
  ["M6", 34.560, 22.950],
  ["M6", 41.472, 22.950],
  ["M6", 48.384, 22.950],
  ["M6", 55.296, 22.950],
  ["M6", 62.208, 22.950],
  ["M6", 0.136, 27.270],
  ["M6", 6.912, 27.270],
  ["M6", 13.824, 27.270],
  ["M6", 20.736, 27.270],
  ["M6", 27.648, 27.270],
  ["M6", 34.560, 27.270],
  ["M6", 41.472, 27.270],
  ["M6", 48.384, 27.270],
  ["M6", 55.296, 27.270],
  ["M6", 62.208, 27.270],
  ["M6", 0.136, 31.590],
  ["M6", 6.912, 31.590],
  ["M6", 13.824, 31.590],
  ["M6", 20.736, 31.590],
  ["M6", 27.648, 31.590],
  ["M6", 34.560, 31.590],
  ["M6", 41.472, 31.590],
  ["M6", 48.384, 31.590],
  ["M6", 55.296, 31.590],
  ["M6", 62.208, 31.590],
  ["M6", 0.136, 35.910],
  ["M6", 6.912, 35.910],
  ["M6", 13.824, 35.910],
  ["M6", 20.736, 35.910],
  ["M6", 27.648, 35.910],
  ["M6", 34.560, 35.910],
  ["M6", 41.472, 35.910],
  ["M6", 48.384, 35.910],
  ["M6", 55.296, 35.910],
  ["M6", 62.208, 35.910],
  ["M6", 0.136, 40.230],
  ["M6", 6.912, 40.230],
  ["M6", 13.824, 40.230],
  ["M6", 20.736, 40.230],
  ["M6", 27.648, 40.230],
  ["M6", 34.560, 40.230],
  ["M6", 41.472, 40.230],
  ["M6", 48.384, 40.230],
  ["M6", 55.296, 40.230],
  ["M6", 62.208, 40.230],
  ["M6", 0.136, 44.550],
  ["M6", 6.912, 44.550],
  ["M6", 13.824, 44.550],
  ["M6", 20.736, 44.550],
  ["M6", 27.648, 44.550],
  ["M6", 34.560, 44.550],
  ["M6", 41.472, 44.550],
  ["M6", 48.384, 44.550],
  ["M6", 55.296, 44.550],
  ["M6", 62.208, 44.550],
  ["M6", 0.136, 48.870],
  ["M6", 6.912, 48.870],
  ["M6", 13.824, 48.870],
  ["M6", 20.736, 48.870],
  ["M6", 27.648, 48.870],
  ["M6", 34.560, 48.870],
  ["M6", 41.472, 48.870],
  ["M6", 48.384, 48.870],
  ["M6", 55.296, 48.870],
  ["M6", 62.208, 48.870],
  ["M6", 0.136, 53.190],
  ["M6", 6.912, 53.190],
  ["M6", 13.824, 53.190],
  ["M6", 20.736, 53.190],
  ["M6", 27.648, 53.190],
  ["M6", 34.560, 53.190],
  ["M6", 41.472, 53.190],
  ["M6", 48.384, 53.190],
  ["M6", 55.296, 53.190],
  ["M6", 62.208, 53.190],
  ["M6", 0.136, 57.510],
  ["M6", 6.912, 57.510],
  ["M6", 13.824, 57.510],
  ["M6", 20.736, 57.510],
  ["M6", 27.648, 57.510],
  ["M6", 34.560, 57.510],
  ["M6", 41.472, 57.510],
  ["M6", 48.384, 57.510],
  ["M6", 55.296, 57.510],
  ["M6", 62.208, 57.510],
  ["M6", 0.136, 61.830],
  ["M6", 6.912, 61.830],
  ["M6", 13.824, 61.830],
  ["M6", 20.736, 61.830],
  ["M6", 27.648, 61.830],
  ["M6", 34.560, 61.830],
  ["M6", 41.472, 61.830],
  ["M6", 48.384, 61.830],
  ["M6", 55.296, 61.830],
  ["M6", 62.208, 61.830],
  ["M6", 0.136, 66.150],
  ["M6", 6.912, 66.150],
  ["M6", 13.824, 66.150],
  ["M6", 20.736, 66.150],
  ["M6", 27.648, 66.150],
  ["M6", 34.560, 66.150],
  ["M6", 41.472, 66.150],
  ["M6", 48.384, 66.150],
  ["M6", 55.296, 66.150],
  ["M6", 62.208, 66.150],
  ["M6", 0.136, 70.470],
  ["M6", 6.912, 70.470],
  ["M6", 13.824, 70.470],
  ["M6", 20.736, 70.470],
  ["M6", 27.648, 70.470],
  ["M6", 34.560, 70.470],
  ["M6", 41.472, 70.470],
  ["M6", 48.384, 70.470],
  ["M6", 55.296, 70.470],
  ["M6", 62.208, 70.470],
  ["M6", 0.136, 74.790],
  ["M6", 6.912, 74.790],
  ["M6", 13.824, 74.790],
  ["M6", 20.736, 74.790],
  ["M6", 27.648, 74.790],
  ["M6", 34.560, 74.790],
  ["M6", 41.472, 74.790],
  ["M6", 48.384, 74.790],
  ["M6", 55.296, 74.790],
  ["M6", 62.208, 74.790],
  ["M6", 0.136, 79.110],
  ["M6", 6.912, 79.110],
  ["M6", 13.824, 79.110],
  ["M6", 20.736, 79.110],
  ["M6", 27.648, 79.110],
  ["M6", 34.560, 79.110],
  ["M6", 41.472, 79.110],
  ["M6", 48.384, 79.110],
  ["M6", 55.296, 79.110],
  ["M6", 62.208, 79.110],
  ["M6", 0.136, 83.430],
  ["M6", 6.912, 83.430],
  ["M6", 13.824, 83.430],
  ["M6", 20.736, 83.430],
  ["M6", 27.648, 83.430],
  ["M6", 34.560, 83.430],
  ["M6", 41.472, 83.430],
  ["M6", 48.384, 83.430],
  ["M6", 55.296, 83.430],
  ["M6", 62.208, 83.430],
  ["M6", 0.136, 87.750],
  ["M6", 6.912, 87.750],
  ["M6", 13.824, 87.750],
  ["M6", 20.736, 87.750],
  ["M6", 27.648, 87.750],
  ["M6", 34.560, 87.750],
  ["M6", 41.472, 87.750],
  ["M6", 48.384, 87.750],
  ["M6", 55.296, 87.750],
  ["M6", 62.208, 87.750],
  ["M6", 0.136, 92.070],
  ["M6", 6.912, 92.070],
  ["M6", 13.824, 92.070],
  ["M6", 20.736, 92.070],
  ["M6", 27.648, 92.070],
  ["M6", 34.560, 92.070],
  ["M6", 41.472, 92.070],
  ["M6", 48.384, 92.070],
  ["M6", 55.296, 92.070],
  ["M6", 62.208, 92.070],
  ["M6", 0.136, 96.390],
  ["M6", 6.912, 96.390],
  ["M6", 13.824, 96.390],
  ["M6", 20.736, 96.390],
  ["M6", 27.648, 96.390],
  ["M6", 34.560, 96.390],
  ["M6", 41.472, 96.390],
  ["M6", 48.384, 96.390],
  ["M6", 55.296, 96.390],
  ["M6", 62.208, 96.390]
]
sources.VDD = [
  ["M6", 1.088, 1.734],
  ["M6", 8.000, 1.734],
  ["M6", 14.912, 1.734],
  ["M6", 21.824, 1.734],
  ["M6", 28.736, 1.734],
  ["M6", 35.648, 1.734],
  ["M6", 42.560, 1.734],
  ["M6", 49.472, 1.734],
  ["M6", 56.384, 1.734],
  ["M6", 63.296, 1.734],
  ["M6", 1.088, 6.054],
  ["M6", 8.000, 6.054],
  ["M6", 14.912, 6.054],
  ["M6", 21.824, 6.054],
  ["M6", 28.736, 6.054],
  ["M6", 35.648, 6.054],
  ["M6", 42.560, 6.054],
  ["M6", 49.472, 6.054],
  ["M6", 56.384, 6.054],
  ["M6", 63.296, 6.054],
  ["M6", 1.088, 10.374],
  ["M6", 8.000, 10.374],
  ["M6", 14.912, 10.374],
  ["M6", 21.824, 10.374],
  ["M6", 28.736, 10.374],
  ["M6", 35.648, 10.374],
  ["M6", 42.560, 10.374],
  ["M6", 49.472, 10.374],
  ["M6", 56.384, 10.374],
  ["M6", 63.296, 10.374],
  ["M6", 1.088, 14.694],
  ["M6", 8.000, 14.694],
  ["M6", 14.912, 14.694],
  ["M6", 21.824, 14.694],
  ["M6", 28.736, 14.694],
  ["M6", 35.648, 14.694],
  ["M6", 42.560, 14.694],
  ["M6", 49.472, 14.694],
  ["M6", 56.384, 14.694],
  ["M6", 63.296, 14.694],
  ["M6", 1.088, 19.014],
  ["M6", 8.000, 19.014],
  ["M6", 14.912, 19.014],
  ["M6", 21.824, 19.014],
  ["M6", 28.736, 19.014],
  ["M6", 35.648, 19.014],
  ["M6", 42.560, 19.014],
  ["M6", 49.472, 19.014],
  ["M6", 56.384, 19.014],
  ["M6", 63.296, 19.014],
  ["M6", 1.088, 23.334],
  ["M6", 8.000, 23.334],
  ["M6", 14.912, 23.334],
  ["M6", 21.824, 23.334],
  ["M6", 28.736, 23.334],
  ["M6", 35.648, 23.334],
  ["M6", 42.560, 23.334],
  ["M6", 49.472, 23.334],
  ["M6", 56.384, 23.334],
  ["M6", 63.296, 23.334],
  ["M6", 1.088, 27.654],
  ["M6", 8.000, 27.654],
  ["M6", 14.912, 27.654],
  ["M6", 21.824, 27.654],
  ["M6", 28.736, 27.654],
  ["M6", 35.648, 27.654],
  ["M6", 42.560, 27.654],
  ["M6", 49.472, 27.654],
  ["M6", 56.384, 27.654],
  ["M6", 63.296, 27.654],
  ["M6", 1.088, 31.974],
  ["M6", 8.000, 31.974],
  ["M6", 14.912, 31.974],
  ["M6", 21.824, 31.974],
  ["M6", 28.736, 31.974],
  ["M6", 35.648, 31.974],
  ["M6", 42.560, 31.974],
  ["M6", 49.472, 31.974],
  ["M6", 56.384, 31.974],
  ["M6", 63.296, 31.974],
  ["M6", 1.088, 36.294],
  ["M6", 8.000, 36.294],
  ["M6", 14.912, 36.294],
  ["M6", 21.824, 36.294],
  ["M6", 28.736, 36.294],
  ["M6", 35.648, 36.294],
  ["M6", 42.560, 36.294],
  ["M6", 49.472, 36.294],
  ["M6", 56.384, 36.294],
  ["M6", 63.296, 36.294],
  ["M6", 1.088, 40.614],
  ["M6", 8.000, 40.614],
  ["M6", 14.912, 40.614],
  ["M6", 21.824, 40.614],
  ["M6", 28.736, 40.614],
  ["M6", 35.648, 40.614],
  ["M6", 42.560, 40.614],
  ["M6", 49.472, 40.614],
  ["M6", 56.384, 40.614],
  ["M6", 63.296, 40.614],
  ["M6", 1.088, 44.934],
  ["M6", 8.000, 44.934],
  ["M6", 14.912, 44.934],
  ["M6", 21.824, 44.934],
  ["M6", 28.736, 44.934],
  ["M6", 35.648, 44.934],
  ["M6", 42.560, 44.934],
  ["M6", 49.472, 44.934],
  ["M6", 56.384, 44.934],
  ["M6", 63.296, 44.934],
  ["M6", 1.088, 49.254],
  ["M6", 8.000, 49.254],
  ["M6", 14.912, 49.254],
  ["M6", 21.824, 49.254],
  ["M6", 28.736, 49.254],
  ["M6", 35.648, 49.254],
  ["M6", 42.560, 49.254],
  ["M6", 49.472, 49.254],
  ["M6", 56.384, 49.254],
  ["M6", 63.296, 49.254],
  ["M6", 1.088, 53.574],
  ["M6", 8.000, 53.574],
  ["M6", 14.912, 53.574],
  ["M6", 21.824, 53.574],
  ["M6", 28.736, 53.574],
  ["M6", 35.648, 53.574],
  ["M6", 42.560, 53.574],
  ["M6", 49.472, 53.574],
  ["M6", 56.384, 53.574],
  ["M6", 63.296, 53.574],
  ["M6", 1.088, 57.894],
  ["M6", 8.000, 57.894],
  ["M6", 14.912, 57.894],
  ["M6", 21.824, 57.894],
  ["M6", 28.736, 57.894],
  ["M6", 35.648, 57.894],
  ["M6", 42.560, 57.894],
  ["M6", 49.472, 57.894],
  ["M6", 56.384, 57.894],
  ["M6", 63.296, 57.894],
  ["M6", 1.088, 62.214],
  ["M6", 8.000, 62.214],
  ["M6", 14.912, 62.214],
  ["M6", 21.824, 62.214],
  ["M6", 28.736, 62.214],
  ["M6", 35.648, 62.214],
  ["M6", 42.560, 62.214],
  ["M6", 49.472, 62.214],
  ["M6", 56.384, 62.214],
  ["M6", 63.296, 62.214],
  ["M6", 1.088, 66.534],
  ["M6", 8.000, 66.534],
  ["M6", 14.912, 66.534],
  ["M6", 21.824, 66.534],
  ["M6", 28.736, 66.534],
  ["M6", 35.648, 66.534],
  ["M6", 42.560, 66.534],
  ["M6", 49.472, 66.534],
  ["M6", 56.384, 66.534],
  ["M6", 63.296, 66.534],
  ["M6", 1.088, 70.854],
  ["M6", 8.000, 70.854],
  ["M6", 14.912, 70.854],
  ["M6", 21.824, 70.854],
  ["M6", 28.736, 70.854],
  ["M6", 35.648, 70.854],
  ["M6", 42.560, 70.854],
  ["M6", 49.472, 70.854],
  ["M6", 56.384, 70.854],
  ["M6", 63.296, 70.854],
  ["M6", 1.088, 75.174],
  ["M6", 8.000, 75.174],
  ["M6", 14.912, 75.174],
  ["M6", 21.824, 75.174],
  ["M6", 28.736, 75.174],
  ["M6", 35.648, 75.174],
  ["M6", 42.560, 75.174],
  ["M6", 49.472, 75.174],
  ["M6", 56.384, 75.174],
  ["M6", 63.296, 75.174],
  ["M6", 1.088, 79.494],
  ["M6", 8.000, 79.494],
  ["M6", 14.912, 79.494],
  ["M6", 21.824, 79.494],
  ["M6", 28.736, 79.494],
  ["M6", 35.648, 79.494],
  ["M6", 42.560, 79.494],
  ["M6", 49.472, 79.494],
  ["M6", 56.384, 79.494],
  ["M6", 63.296, 79.494],
  ["M6", 1.088, 83.814],
  ["M6", 8.000, 83.814],
  ["M6", 14.912, 83.814],
  ["M6", 21.824, 83.814],
  ["M6", 28.736, 83.814],
  ["M6", 35.648, 83.814],
  ["M6", 42.560, 83.814],
  ["M6", 49.472, 83.814],
  ["M6", 56.384, 83.814],
  ["M6", 63.296, 83.814],
  ["M6", 1.088, 88.134],
  ["M6", 8.000, 88.134],
  ["M6", 14.912, 88.134],
  ["M6", 21.824, 88.134],
  ["M6", 28.736, 88.134],
  ["M6", 35.648, 88.134],
  ["M6", 42.560, 88.134],
  ["M6", 49.472, 88.134],
  ["M6", 56.384, 88.134],
  ["M6", 63.296, 88.134],
  ["M6", 1.088, 92.454],
  ["M6", 8.000, 92.454],
  ["M6", 14.912, 92.454],
  ["M6", 21.824, 92.454],
  ["M6", 28.736, 92.454],
  ["M6", 35.648, 92.454],
  ["M6", 42.560, 92.454],
  ["M6", 49.472, 92.454],
  ["M6", 56.384, 92.454],
  ["M6", 63.296, 92.454],
  ["M6", 1.088, 96.774],
  ["M6", 8.000, 96.774],
  ["M6", 14.912, 96.774],
  ["M6", 21.824, 96.774],
  ["M6", 28.736, 96.774],
  ["M6", 35.648, 96.774],
  ["M6", 42.560, 96.774],
  ["M6", 49.472, 96.774],
  ["M6", 56.384, 96.774],
  ["M6", 63.296, 96.774]
]
