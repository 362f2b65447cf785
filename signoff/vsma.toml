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
