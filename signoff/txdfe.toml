include = "signoff/txdfe.limits.toml"
design = "designs/txdfe.json"

[[macro]]
name = "fakeram_256x64"
