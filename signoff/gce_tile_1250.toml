# The 1.25 GHz grade: the same layout as signoff/gce_tile.toml, timed at 800 ps
include = "signoff/gce_tile_1250.limits.toml"
design = "designs/gce_tile.json"

[files]
synth = "build/gce_tile/synth.v"
def = "build/gce_tile/final.def"
gds = "build/gce_tile/final.gds"

# The workload run at this grade's clock
[power]
workload = "+test=workload +period_ns=0.8"

[[mode]]
name = "func"
sdc = ["constraints/gce_tile_func.sdc"]
vars = { CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/gce_tile_shift.sdc"]

# Port budgets of the hardened tile: every pin is registered next to it, and
# the top keeps the larger share of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer or clock divider for test mode to bypass; its clock gates take their test enable from scan_en, and the pin stays so that every level has the same test ports"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]
