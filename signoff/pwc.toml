include = "signoff/pwc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/pwc/base/1_synth.v"
odb = "build/flow/results/asap7/pwc/base/6_final.odb"
gds = "build/flow/results/asap7/pwc/base/6_final.gds"

# macro models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/pwc_func.sdc", "constraints/pwc_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwc_shift.sdc", "constraints/pwc_scan.sdc"]
