# vsma of the 1.25 GHz grade, functional mode. Shift and capture run at the
# scan period of the 1.125 GHz product, whose files the grade reads.

create_clock -name core_clk -period 800 [get_ports core_clk]

# axi_clk comes from the same source as core_clk with its rising edges on
# every second core_clk edge, so both are created from time zero and every
# path between them is timed as a single-cycle path.
create_clock -name axi_clk -period 1600 [get_ports axi_clk]

# Test mode is off in functional mode: the scan flops and clock gates take
# their functional inputs, and the clock mux passes axi_clk to the control
# registers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/environment.sdc
source constraints/vsma_srams.sdc
set control_clock axi_clk
source constraints/vsma_ports.sdc

# In functional mode scan_en is 0 and scan_out carries no data. Each pin
# follows a tile's lockup latch, which opens at the falling edge, so its
# setup is not timed here. Hold stays timed.
set_false_path -setup -to [get_ports scan_out]
