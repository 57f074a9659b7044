include = ["signoff/jet_tile.limits.toml", "signoff/jet_tile.flow.toml"]
design = "designs/jet_tile.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"
