# STATUS.STALLED and revision 1, in metal

set ::clock_tree_built 1
source flow/common/scenes.tcl
source flow/common/metal_eco.tcl
source $::env(ECO_DECODE_TCL)
set base_cells [llength [$eco_block getInsts]]

# Start from the base layout's global routes
global_route -start_incremental

# Find the registers that hold a pass's last entry for credit, and the
# read register of STATUS bit 3. Every SDFH gives its state inverted on QN.
set active_n [register_net {u_sequencer.active$*} QN]
set last_n [register_net {u_sequencer.issue_last$*} QN]
set credit_n [register_net {u_collector.credit_ok$*} QN]
set reset_n [register_net {axi_rst_q_n$*} QN]
set read_register [eco_inst {u_axi_regs.read_data[3]$_DFF_P_}]
set read_data [[$read_register findITerm D] getNet]
set decode [eco_net $status_read]
if {!$status_read_polarity} {
  error "ECO: the STATUS read decode $status_read is inverted, and the gates below take it true"
}
lassign [centre $read_register] x y
set x [expr {double($x) / $eco_dbu}]
set y [expr {double($y) / $eco_dbu}]

# Build STALLED from spares near the read register: the last entry is held
# (active and issue_last) while fewer than LANES beats are free (no
# credit_ok), outside the control reset
set held_gate [take_spare nor2 $x $y]
set held [new_net eco_last_entry_held]
join_pin $held_gate A $active_n
join_pin $held_gate B $last_n
join_pin $held_gate Y $held

set stalled_gate [take_spare nand2 $x $y]
set stalled_n [new_net eco_stalled_n]
join_pin $stalled_gate A $held
join_pin $stalled_gate B $credit_n
join_pin $stalled_gate Y $stalled_n

set reset_gate [take_spare nor2 $x $y]
set stalled [new_net eco_stalled]
join_pin $reset_gate A $stalled_n
join_pin $reset_gate B $reset_n
join_pin $reset_gate Y $stalled

# Add it to the read value of bit 3 while STATUS is read
set read_gate [take_spare ao21 $x $y]
set read_value [new_net eco_read_data_3]
join_pin $read_gate A1 $stalled
join_pin $read_gate A2 $decode
join_pin $read_gate B $read_data
join_pin $read_gate Y $read_value
join_pin $read_register D $read_value

# Move REV bit 0 from its tie-low to the tie-high beside it. The tie-low
# takes over the tie-high's open net, so that each tie keeps a net as in
# the base, and no net is added or removed.
set tie_low [eco_inst {u_axi_regs.u_revision.g_bit[0].u_tie_lo}]
set tie_high [eco_inst {u_axi_regs.u_revision.g_bit[0].u_tie_hi}]
set revision [[$tie_low findITerm L] getNet]
set open_high [[$tie_high findITerm H] getNet]
open_pin $tie_low L
join_pin $tie_high H $revision
join_pin $tie_low L $open_high

# Route the changed nets again
if {[llength [$eco_block getInsts]] != $base_cells} {
  error "ECO: the cell count changed from $base_cells to [llength [$eco_block getInsts]]"
}
unroute_changed
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set violations [router_violations $reports/eco_drc.rpt]
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
puts "ECO: $violations router violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
  error "ECO: $violations router violations and $antennas antenna violations after routing"
}

# Write the changed layout as the final one
check_placement
write_db $results/final.odb
write_def $results/final.def
set empty [lsort -unique [concat $::env(TAP_CELL) $::env(FILL_CELLS)]]
write_verilog -remove_cells $empty $results/final.v
dict for {mode sdc} $modes {
  write_sdc -mode $mode $results/final_$mode.sdc
}
set nets [open $reports/eco_nets.txt w]
puts $nets [join $eco_nets \n]
close $nets
report_design_area > $reports/final_area.rpt
