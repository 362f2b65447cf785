# vsma_tile_1250: the tile of the 1.25 GHz grade, tested in place as
# u_tile_0 of the grade's macro
include = "signoff/vsma_tile_1250.limits.toml"

# the grade's copy of the sources at its clock, which make grade-sources
# writes
design = "build/grade/vsma_tile.json"

# the run whose activity gives power: left empty, the bench's workload run,
# and the self-test power check sets it to the self-test run
[vars]
power_workload = ""

[power]
workload = "$power_workload"

[files]
synth = "build/vsma_tile_1250/synth.v"
def = "build/vsma_tile_1250/final.def"
gds = "build/vsma_tile_1250/final.gds"

# the SRAMs sit outside the tile, in the macro that its bench builds
[[macro]]
name = "fakeram_256x128"
model = ["build/grade/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/grade/src/tb/models/fakeram7_256x32.sv"]

[sim]
models = ["build/grade/src/tb/models/ICGx1_ASAP7_75t_L.sv", "build/grade/src/rtl/cells/TIEHIx1_ASAP7_75t_L.sv", "build/grade/src/rtl/cells/TIELOx1_ASAP7_75t_L.sv"]

# the tile at its own ports, with junk wherever its inputs have no effect
[[extra_bench]]
top = "vsma_tile_tb"
files = ["build/grade/src/tb/vsma_tb_pkg.sv", "tests/vsma_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout, and functional mode holds scan_en at 0"

[[mode]]
name = "func"
sdc = ["constraints/1250/vsma_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsma_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vsma_tile_capture.sdc"]

# capture runs at the scan period of shift, with the same uncertainty
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# each scan chain leaves the tile through a lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends on a DLLx1 that opens while core_clk is low, so that the registers beyond the tile's pin, on the top's tree, sample the last bit half a period after it changes"

# port budgets: the band's column and collector registers take 60% of the
# period outside each data pin. scan_out leaves through the lockup latch,
# which opens at the falling edge, and the tile keeps the quarter period
# after that edge.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "in_*"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "rst_n"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "out_*"
output_pct = [0.0, 60.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 25.0]
