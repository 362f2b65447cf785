# vsma port budgets
#
# The budgets are the specification's, each way from the mean clock arrival
# at the registers. Every minimum is zero, so that each copy of the macro
# pads its own side of an abutment.

source /opt/signoff/sdc.tcl
set core_period [get_property [get_clocks core_clk] period]
set core_outside [at_mean_arrival core_clk]

# Load bus in, west
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports ld_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports ld_in_*]

# Load bus out, east
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports ld_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports ld_out_*]

# Result stream, north
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports {res_valid res_last res_data}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_last res_data}]

# Channel-scale credit, north, with the result stream's share
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports chs_credit]
set_output_delay {*}$core_outside -min 0 [get_ports chs_credit]

# Control interface, south, on axi_clk (core_clk in shift mode)
set control_period [get_property [get_clocks $control_clock] period]
set control_outside [at_mean_arrival $control_clock]
set control_inputs [get_ports -filter "direction == input" s_axi_*]
set control_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$control_outside -max [expr {0.40 * $control_period}] $control_inputs
set_input_delay {*}$control_outside -min 0 $control_inputs
set_output_delay {*}$control_outside -max [expr {0.40 * $control_period}] $control_outputs
set_output_delay {*}$control_outside -min 0 $control_outputs

# Scan chain ends, south. The chip's test logic drives and samples the chains
# at the pins. Each chain leaves the macro through a tile's lockup latch,
# which opens at the falling edge, half a period before the chip samples it,
# so the outputs keep a quarter of the period and the inputs take half.
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in]
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out]

# macro_id is tied by the chip and never changes, so it is timed as an
# ordinary core_clk input with no exception. A quarter of the period leaves
# the south pins room to reach the load port at the west end of the band.
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports macro_id]
set_input_delay {*}$core_outside -min 0 [get_ports macro_id]

# core_rst_n and axi_rst_n may assert at any time and feed only the first
# stage of a two-flop synchronizer in their own domain. Their paths get a
# bound of half a core period from the pin, with no hold check, which a pin
# with no timing relation to the clock cannot meet. Their delay counts from
# the clock's edge at its pin, since the bound leaves the tree out.
set resets [get_ports {core_rst_n axi_rst_n}]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock $control_clock 0 [get_ports axi_rst_n]
set_max_delay [expr {0.50 * $core_period}] -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
