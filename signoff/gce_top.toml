include = "signoff/gce_top.limits.toml"
design = "design.json"

[files]
synth = "build/gce_top/1_synth.v"
def = "build/gce_top/final.def"
gds = "build/gce_top/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]
