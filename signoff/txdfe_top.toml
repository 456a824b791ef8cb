include = "signoff/txdfe_top.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
