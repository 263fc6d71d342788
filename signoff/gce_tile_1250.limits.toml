# Bignay-GCE MAC tile, 1.25 GHz speed grade: targets of the specification
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Outline at the specification's 58% utilization and 1.2:1, as the 1.125 GHz grade
[[goal]]
figure = "die_area_um2"
max = 3100
