include = "signoff/shad_rroi.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/shad_rroi/base/1_2_yosys.v"
odb = "build/flow/results/asap7/shad_rroi/base/6_final.odb"
gds = "build/flow/results/asap7/shad_rroi/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/shad_rroi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shad_rroi_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin into two-flop synchronizers in both domains"
