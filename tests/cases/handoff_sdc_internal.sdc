# Mode with pieces that stay inside the macro

create_clock -name core_clk -period 889 [get_ports core_clk]
set_case_analysis 0 [get_ports scan_en]
source constraints/environment.sdc

# Reset synchronizer and a budget kept in a variable
set_false_path -through [get_pins u_core_reset_sync.stage_1/D]
set_input_delay -clock core_clk -max {$budget} [get_ports ld_in_valid]
source /opt/chip/io_budgets.sdc
