include = "signoff/loach_pfe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/loach_pfe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/loach_pfe/base/6_final.odb"
gds = "build/flow/results/asap7/loach_pfe/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/loach_pfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/loach_pfe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis, and scan_en is 0 in functional mode"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized on assertion and release in its own domain"

[power]
workload = "test=workload"
