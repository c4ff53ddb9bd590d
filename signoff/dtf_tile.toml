include = "signoff/dtf_tile.limits.toml"
design = "designs/dtf_tile.json"
