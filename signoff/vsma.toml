# vsma: the macro, with eight vsma_tile blocks and nine SRAMs
include = "signoff/vsma.limits.toml"
design = "design.json"

[files]
synth = "build/vsma/synth.v"
def = "build/vsma/final.def"
gds = "build/vsma/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "vsma_tile"
lef = "build/vsma_tile/abstract/vsma_tile.lef"
gds = "build/vsma_tile/final.gds"
lib = { slow = "build/vsma_tile/abstract/vsma_tile_SS.lib", typical = "build/vsma_tile/abstract/vsma_tile_TT.lib", fast = "build/vsma_tile/abstract/vsma_tile_FF.lib" }

[sim]
models = ["tb/models/ICGx1_ASAP7_75t_L.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout, and functional mode holds scan_en and scan_mode at 0"

[[mode]]
name = "func"
sdc = ["constraints/vsma_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsma_shift.sdc"]

# port budgets beyond the locked ones: macro_id is a strap that the chip
# ties, timed as a core_clk input so that its fan-out stays short; the scan
# chain ends take half a period each way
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
output_pct = [0.0, 50.0]

# shift mode keeps each interface's functional share of the 4 ns period
[[timing.port]]
name = "ld_in_*"
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ld_out_*"
modes = ["shift"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "macro_id*"
modes = ["shift"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 50.0]
