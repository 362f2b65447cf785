# vsma_tile of the 1.25 GHz grade, functional mode. Shift and capture run
# at the scan period of the 1.125 GHz product, whose files the grade reads.

create_clock -name core_clk -period 800 [get_ports core_clk]

# Scan shift is off in functional mode, so the scan flops and clock gates
# take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source constraints/vsma_tile_ports.sdc
