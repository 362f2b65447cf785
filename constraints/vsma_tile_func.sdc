# vsma_tile, functional mode

create_clock -name core_clk -period 889 [get_ports core_clk]

# Scan shift is off in functional mode, so the scan flops and clock gates
# take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source constraints/vsma_tile_ports.sdc
