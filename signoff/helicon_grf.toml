include = "signoff/helicon_grf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/helicon_grf/base/1_2_yosys.v"
odb = "build/flow/final/helicon_grf.odb"
gds = "build/flow/final/helicon_grf.gds"
