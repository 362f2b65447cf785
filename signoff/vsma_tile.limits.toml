# vsma_tile: the hardened tile, placed eight times in vsma
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# ceiling at the outline of release 1.1: 43.200 x 63.720 um
[[goal]]
figure = "die_area_um2"
max = 2753.0
