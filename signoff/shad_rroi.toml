include = "signoff/shad_rroi.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/shad_rroi/base/1_2_yosys.v"
odb = "build/flow/results/asap7/shad_rroi/base/6_final.odb"
gds = "build/flow/results/asap7/shad_rroi/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
