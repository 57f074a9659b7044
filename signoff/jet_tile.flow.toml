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
input_ns = [-0.080, 0.500]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.080, 4.100]
output_ns = [0.0, 6.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/jet_tile_drive.sdc", "constraints/jet_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jet_tile_drive.sdc", "constraints/jet_tile.sdc"]
