# Tile constraints without output delays

create_clock -name core_clk -period 889 [get_ports core_clk]

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc

# Inputs only, so that every output is left untimed
set_input_delay -clock core_clk -max 533 [get_ports {rst_n in_* scan_in*}]
set_input_delay -clock core_clk -min -1 [get_ports {rst_n in_* scan_in*}]
