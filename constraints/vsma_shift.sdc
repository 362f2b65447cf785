# vsma, scan shift mode

# Shift runs every chain on core_clk at 250 MHz
create_clock -name core_clk -period 4000 [get_ports core_clk]

# Shift mode holds scan_en and scan_mode high: every flop loads from its scan
# input, every clock gate is open, and the clock mux selects core_clk.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# axi_clk may be stopped at either level during shift, and the clock mux
# passes none of it, so it is held low.
set_case_analysis 0 [get_ports axi_clk]

source constraints/environment.sdc
source constraints/vsma_srams.sdc
set control_clock core_clk
source constraints/vsma_ports.sdc
