# vsma_tile, scan capture mode

create_clock -name core_clk -period 4000 [get_ports core_clk]

# Capture holds scan_en low, so every flop loads its functional input once
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source constraints/vsma_tile_ports.sdc
