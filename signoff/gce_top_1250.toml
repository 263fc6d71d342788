# The 1.25 GHz grade: the same layout as signoff/gce_top.toml, timed at 800 ps
include = ["signoff/gce_top_1250.limits.toml", "signoff/gce_top_bumps.toml"]
design = "design.json"

[files]
synth = "build/gce_top/synth.v"
def = "build/gce_top/final.def"
gds = "build/gce_top/final.gds"

# The workload run at this grade's clock
[power]
workload = "+test=workload +period_ns=0.8"

[[mode]]
name = "func"
sdc = ["constraints/gce_top_func.sdc"]
vars = { CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/gce_top_shift.sdc"]

[[macro]]
name = "gce_tile"
lef = "build/gce_tile/gce_tile.lef"
gds = "build/gce_tile/final.gds"
lib = { slow = "build/gce_tile/gce_tile_ss.lib", fast = "build/gce_tile/gce_tile_ff.lib", typical = "build/gce_tile/gce_tile_tt.lib" }
# The tile counts with the power of its own run at the same grade
report = "build/signoff/gce_tile_1250/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "accesses are 32-bit and aligned, so the byte offset is not decoded; no register holds data bits 22, 23, 30 and 31 (SHIFT's fields leave them free and KERNEL uses bits 15:0)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in, the flops with an asynchronous clear get a scan mux and a clear held off by scan_en, and the top's own chains are stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "both resets assert asynchronously and release through two-flop synchronizers"
