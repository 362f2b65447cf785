# vsma_tile, scan shift mode

create_clock -name core_clk -period 4000 [get_ports core_clk]

# Shift mode holds scan_en high, so every flop loads from its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc
source constraints/vsma_tile_ports.sdc
