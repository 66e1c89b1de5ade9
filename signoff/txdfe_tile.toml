include = "signoff/txdfe_tile.limits.toml"
design = "designs/txdfe_tile.json"

# the capture memory of the level above, which the tile's bench simulates around it
[[macro]]
name = "fakeram_256x64"
