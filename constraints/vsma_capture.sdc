# vsma, scan capture mode

# Capture clocks every register once on core_clk at the 250 MHz scan rate
create_clock -name core_clk -period 4000 [get_ports core_clk]

# Capture holds scan_mode high and scan_en low: every flop loads its
# functional input, and the clock mux gives the control registers core_clk.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# axi_clk may be stopped at either level in test, and the clock mux passes
# none of it, so it is held low.
set_case_analysis 0 [get_ports axi_clk]

source constraints/environment.sdc
source constraints/vsma_srams.sdc
set control_clock core_clk
source constraints/vsma_ports.sdc
