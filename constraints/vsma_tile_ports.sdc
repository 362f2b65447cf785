# vsma_tile port budgets
#
# Every tile input comes from a column register of the band (stage E2 of the
# top) and goes straight into a tile input register (E3). Every output leaves
# a tile register for a collector register in the band. Each of these paths is
# one core_clk cycle cut at the tile pin. The top's side is the longer one: a
# clock to output, up to about 60 um of band wire, and for weights and
# controls a fanout of two tiles (rows c and c+4). The tile's side is a short
# wire from its band-facing edge to a register. The top therefore gets 60% of
# the period and the tile 40% (356 ps at 889 ps, before uncertainty), each way.
#
# The band launches from scan flops whose clock to QN is at least 24 ps at FF
# (SDFHx4, SLVT), and the tile registers are clocked within 25 ps of the band
# registers that launch into them. The earliest input change is therefore
# 24 - 25 = -1 ps from the tile's clock, and hold padding for it is placed
# inside the tile. Outputs need no margin of their own.

source /opt/signoff/sdc.tcl
set period [get_property [get_clocks core_clk] period]
set outside [at_mean_arrival core_clk]

# Band column registers into the tile. The scan chain ends take the same
# split, since the top's own chain segments drive and sample them.
set band_inputs [get_ports {rst_n in_* scan_in*}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $band_inputs
set_input_delay {*}$outside -min -1 $band_inputs

# Tile registers out to the band
set band_outputs [get_ports out_*]
set_output_delay {*}$outside -max [expr {0.60 * $period}] $band_outputs
set_output_delay {*}$outside -min 0 $band_outputs

# The scan chains leave the tile through lockup latches, which open at the
# falling edge, half a period before the top samples them. The tile keeps
# the first half of that half period.
set chain_ends [get_ports scan_out*]
set_output_delay {*}$outside -max [expr {0.25 * $period}] $chain_ends
set_output_delay {*}$outside -min 0 $chain_ends
