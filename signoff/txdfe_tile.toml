include = "signoff/txdfe_tile.limits.toml"
design = "designs/txdfe_tile.json"
