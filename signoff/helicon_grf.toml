include = "signoff/helicon_grf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/helicon_grf/base/1_2_yosys.v"
odb = "build/flow/final/helicon_grf.odb"
gds = "build/flow/final/helicon_grf.gds"

# Vertex store and primitive store, with models whose writes replace the word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
