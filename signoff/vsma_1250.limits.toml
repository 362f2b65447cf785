# vsma_1250: the macro of the 1.25 GHz grade, with eight vsma_tile_1250 blocks and nine SRAMs
kind = "block"
kit = "asap7"
cells = 30000
related_clocks = [["core_clk", "axi_clk"]]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the requirements' 3.0 and 0.8 mW at 1.125 GHz, scaled by the clock
[power.macro_mw]
fakeram_256x128 = 3.34
fakeram7_256x32 = 0.89

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "ld_in_*"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ld_out_*"
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_macs_per_cycle"
min = 768

# ceiling at the outline of release 1.3.1: 196.992 x 236.520 um
[[goal]]
figure = "die_area_um2"
max = 46593.0
