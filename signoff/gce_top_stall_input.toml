# The top of release 2.1: release 2.0's routed top with STALL_INPUT counting
# only while a brick is in transit, made by a metal-only ECO on spare cells
# (eco/stall_input.tcl, RTL and bench in eco/stall_input.patch)
include = ["signoff/gce_top.limits.toml", "signoff/gce_top_bumps.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/levels/gce_top/final.def"
gds = "build/eco/levels/gce_top/final.gds"

[frozen]
start = "build/gce_top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
# The layers held: the change is routed on M1 to M7, so V7, M8, V8 and M9
# with the grid's straps stay as they are
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change: six spare cells of release 2.0 are cut from their tie nets and wired in on M1 to M7, and the spare flop was a sink of the clock tree from the start"

[[mode]]
name = "func"
sdc = ["constraints/gce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gce_top_shift.sdc"]

[[macro]]
name = "gce_tile"
lef = "build/gce_tile/gce_tile.lef"
gds = "build/gce_tile/final.gds"
lib = { slow = "build/gce_tile/gce_tile_ss.lib", fast = "build/gce_tile/gce_tile_ff.lib", typical = "build/gce_tile/gce_tile_tt.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/rtl/models/fakeram7_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "accesses are 32-bit and aligned, so the byte offset is not decoded; no register holds data bits 22, 23, 30 and 31 (SHIFT's fields leave them free and KERNEL uses bits 15:0)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in, the flops with an asynchronous clear get a scan mux and a clear held off by scan_en, and the top's own chains are stitched by location after placement; the ECO's spare flop joins one of those chains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "both resets assert asynchronously and release through two-flop synchronizers"

# The ECO's own goals. Nothing is added, removed, resized or moved. Rerouted
# nets, estimated before the first layout run: the change touches 15 nets
# (six new ones between the spares and the counter, the take strobe, tlast,
# a branch of the core reset, the missing-brick source and its inverse, the
# scan link and scan enable that the spare flop joins, and the tie nets of the
# two clusters), and the router may move up to two neighbours of each, so at
# most 45.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 45
