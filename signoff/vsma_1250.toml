# vsma_1250: the macro of the 1.25 GHz grade, with eight tiles of the grade
# and nine SRAMs
include = "signoff/vsma_1250.limits.toml"

# the grade's copy of the sources at its clocks, which make grade-sources
# writes
design = "build/grade/design.json"

# the run whose activity gives power: left empty, the bench's workload run,
# and the self-test power check sets it to the self-test run
[vars]
power_workload = ""

[power]
workload = "$power_workload"

[files]
synth = "build/vsma_1250/synth.v"
def = "build/vsma_1250/final.def"
gds = "build/vsma_1250/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["build/grade/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/grade/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "vsma_tile"
lef = "build/vsma_tile_1250/abstract/vsma_tile.lef"
gds = "build/vsma_tile_1250/final.gds"
lib = { slow = "build/vsma_tile_1250/abstract/vsma_tile_SS.lib", typical = "build/vsma_tile_1250/abstract/vsma_tile_TT.lib", fast = "build/vsma_tile_1250/abstract/vsma_tile_FF.lib" }

[sim]
models = ["build/grade/src/tb/models/ICGx1_ASAP7_75t_L.sv", "build/grade/src/rtl/cells/TIEHIx1_ASAP7_75t_L.sv", "build/grade/src/rtl/cells/TIELOx1_ASAP7_75t_L.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "vsma_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout, and functional mode holds scan_en and scan_mode at 0; the chains then reach the tiles' scan inputs, which the RTL ties to the scan_in pins and which feed only the tiles' own chains"

[[mode]]
name = "func"
sdc = ["constraints/1250/vsma_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsma_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vsma_capture.sdc"]

[[mode]]
name = "atspeed"
sdc = ["constraints/1250/vsma_atspeed.sdc"]

# capture runs at the scan period of shift, with the same uncertainty
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# atspeed launches and captures one functional core period apart, and the
# clock mux gives the control registers that same period
[[timing.clock]]
name = "*"
modes = ["atspeed"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

# port budgets beyond the locked ones: macro_id is a strap that the chip
# ties, timed as a core_clk input so that its fan-out stays short; scan_in
# takes half a period, and scan_out a quarter, since each chain leaves
# through a tile's lockup latch, which opens at the falling edge
[[timing.port]]
name = "macro_id*"
modes = ["func"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 25.0]

# the channel-scale credit leaves north beside the result stream, with its
# share of the period
[[timing.port]]
name = "chs_credit"
output_pct = [0.0, 45.0]

# shift and capture keep each interface's functional share of the 4 ns
# period
[[timing.port]]
name = "ld_in_*"
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ld_out_*"
modes = ["shift", "capture"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "res_*"
modes = ["shift", "capture"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "macro_id*"
modes = ["shift", "capture"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_pct = [0.0, 25.0]

# atspeed keeps each interface's functional share of the core period, and
# the control interface's share counts from core_clk, which the clock mux
# passes in test
[[timing.port]]
name = "ld_in_*"
modes = ["atspeed"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ld_out_*"
modes = ["atspeed"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "res_*"
modes = ["atspeed"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "s_axi_*"
modes = ["atspeed"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "macro_id*"
modes = ["atspeed"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = "scan_in*"
modes = ["atspeed"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
modes = ["atspeed"]
output_pct = [0.0, 25.0]

# each chain enters its tile through a lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain enters a tile through a DLLx1 that opens while core_clk is low, so that the tile's first register, on the tile's own tree, samples the top's last bit half a period after it changes"

# AXI4-Lite bits that the register map never uses
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[30]", "s_axi_rdata[31]"]
reason = "the control interface answers OKAY or SLVERR only, whose low bit is 0, and no register is wider than 24 bits, so read data bits 31:24 are reserved and read 0"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no register has a writable bit above bit 15, so write data bytes 2 and 3 and their strobes are ignored, as reserved bits are"

# the two pin resets, each through its own synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_1"]
modes = ["func"]
reason = "core_rst_n may assert at any time and is retimed by the two-flop core_clk synchronizer before it reaches the logic"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.stage_1"]
modes = ["func"]
reason = "axi_rst_n may assert at any time and is retimed by the two-flop synchronizer on the control clock before it reaches the logic"

# in capture and atspeed the control registers run on core_clk through the
# clock mux, and each reset pin still enters through its own synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_1"]
modes = ["capture", "atspeed"]
reason = "core_rst_n may assert at any time and is retimed by the two-flop core_clk synchronizer before it reaches the logic"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.stage_1"]
modes = ["capture", "atspeed"]
reason = "axi_rst_n may assert at any time and is retimed by its two-flop synchronizer, which runs on core_clk through the clock mux in capture and atspeed"

# atspeed leaves the setup of some control inputs untimed, which the
# protocol holds from the load to the capture
[[crossing]]
scheme = "static"
from = ["s_axi_araddr", "s_axi_awaddr", "s_axi_awvalid", "s_axi_wvalid", "s_axi_wdata[0]"]
modes = ["atspeed"]
reason = "in at-speed test every input is held at the pattern's value from the end of the load through the capture, so these read and write address bits, write valids and the START bit of the write data, whose setup the atspeed constraints leave untimed, never change between the launch and the capture"
