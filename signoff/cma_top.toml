include = "signoff/cma_top.limits.toml"
design = "designs/cma_top.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]
