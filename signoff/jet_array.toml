include = ["signoff/jet_array.limits.toml", "signoff/jet_array.common.toml", "signoff/jet_array.flow.toml"]
