# The top of release 1.2: release 1.1's routed top with the saturation
# report added by a functional ECO (eco/saturation.patch)
include = ["signoff/gce_top.limits.toml", "signoff/gce_top_bumps.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/levels/gce_top/final.def"
gds = "build/eco/levels/gce_top/final.gds"

[frozen]
start = "build/gce_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_control.u_regfile.error_saturation*",
  "u_control.u_regfile.saturated_count*",
  "u_potential.s2_saturated*",
  "u_potential.s3_saturated*",
  "u_potential.s4_saturated*",
  "u_potential.saturation*",
  # removed gates, written by scripts/eco_except.py
  "_18789_",
  "_18790_",
  "_18792_",
  "_18797_",
  "_18799_",
  "_18800_",
  "_18802_",
  "_18804_",
  "_18805_",
  "_18807_",
  "_18808_",
  "_18809_",
  "_18810_",
  "_18811_",
  "_18813_",
  "_18814_",
  "_18815_",
  "_18817_",
  "_18819_",
  "_18820_",
  "_18821_",
  "_18822_",
  "_18823_",
  "_18824_",
  "_18825_",
  "_18846_",
  "_18847_",
  "_18848_",
  "_18850_",
  "_18884_",
  "_18885_",
  "_18886_",
  "_18887_",
  "_18888_",
  "_18889_",
  "_18890_",
  "_18891_",
  "_18895_",
  "_18896_",
  "_18901_",
  "_18902_",
  "_18903_",
  "_18904_",
  "_18906_",
  "_18907_",
  "_18908_",
  "_18909_",
  "_18910_",
  "_18911_",
  "_18912_",
  "_18913_",
  "_18914_",
  "_18915_",
  "_18916_",
  "_18917_",
  "_18918_",
  "_18919_",
  "_18920_",
  "_18921_",
  "_18922_",
  "_18923_",
  "_18924_",
  "_18925_",
  "_18926_",
  "_18927_",
  "_18928_",
  "_18930_",
  "_18931_",
  "_18932_",
  "_18937_",
  "_18938_",
  "_18939_",
  "_18940_",
  "_18941_",
  "_18942_",
  "_18943_",
  "_18944_",
  "_18945_",
  "_18946_",
  "_18947_",
  "_18948_",
  "_18949_",
  "_18950_",
  "_18951_",
  "_18952_",
  "_18953_",
  "_18954_",
  "_18955_",
  "_18957_",
  "_18958_",
  "_18959_",
  "_18960_",
  "_18961_",
  "_18963_",
  "_18964_",
  "_18965_",
  "_18966_",
  "_18967_",
  "_18968_",
  "_18969_",
  "_18970_",
  "_18971_",
  "_18972_",
  "_18973_",
  "_18974_",
  "_18975_",
  "_18976_",
  "_18977_",
  "_18978_",
  "_18979_",
  "_18980_",
  "hold17597",
  "hold17598",
  "hold17703",
  "hold17704",
  "hold17747",
  "hold17748",
  "hold17817",
  "rebuffer11377",
  "rebuffer11389",
  "rebuffer11399",
  "rebuffer11400",
  "rebuffer11401",
  "rebuffer11406",
  "rebuffer11407",
  "rebuffer13109",
  "rebuffer13110",
  "rebuffer13172",
  "rebuffer13173",
  "rebuffer13174",
  "rebuffer13175",
  "rebuffer13176",
  "rebuffer13177",
  "rebuffer13178",
  "rebuffer13181",
  "rebuffer13183",
  "rebuffer13260",
  "rebuffer5142",
  "rebuffer5342",
  "rebuffer5344",
  "rebuffer5836",
  "rebuffer5837",
  "rebuffer6248",
  "rebuffer6249",
  "rebuffer7855",
  "rebuffer7856",
  "rebuffer7859",
  "rebuffer7860",
  "rebuffer7864",
  "rebuffer7865",
  "rebuffer8444",
  "rebuffer8446",
  "rebuffer9756",
  "rebuffer9928",
  "remap13556",
  "remap13557",
  "remap13573",
  # end of removed gates
]
reason = "the report's 37 new flops are new sinks of the clock tree, and the gates of the old read-data cones that the patch leaves without loads are removed (reports/eco_removed.txt of the ECO stage); fill is taken out and placed again around the new cells"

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
reason = "scan flops are swapped in and the top's own chains stitched by location after placement; the ECO's flops join those chains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "both resets assert asynchronously and release through two-flop synchronizers"

# The ECO's own goals, from the patch's size (build/eco/reports/patch.txt):
# 313 cells, a tenth more for repair buffers; no start cell moves; the 689
# nets that the patch joins (313 new, 233 of the start, 32 old next states,
# and each new flop's clock, scan enable and scan link), half as many again
# for the neighbours that the router moves
[[goal]]
figure = "cells_added"
max = 344

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1033
