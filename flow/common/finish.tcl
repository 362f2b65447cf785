# Final layout

set ::clock_tree_built 1
source flow/common/scenes.tcl

# Check placement, supplies and antennas once more
check_placement
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations in the final layout"
}

# Write the final database, DEF and netlist. The netlist leaves out the taps
# and fillers, which hold no logic.
write_db $results/final.odb
write_def $results/final.def
set empty [lsort -unique [concat $::env(TAP_CELL) $::env(FILL_CELLS)]]
write_verilog -remove_cells $empty $results/final.v

# Write each mode's constraints as the layout resolves them
dict for {mode sdc} $modes {
  write_sdc -mode $mode $results/final_$mode.sdc
}
report_design_area > $reports/final_area.rpt
report_cell_usage > $reports/final_cells.rpt
