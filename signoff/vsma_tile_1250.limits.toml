# vsma_tile_1250: the tile of the 1.25 GHz grade, placed eight times in vsma_1250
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
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# ceiling at the outline of release 1.3.1's tile: 43.200 x 63.720 um
[[goal]]
figure = "die_area_um2"
max = 2753.0
