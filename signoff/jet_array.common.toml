design = "designs/jet_array.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

[[mode]]
name = "func"
sdc = ["constraints/jet_array.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jet_array.sdc"]
