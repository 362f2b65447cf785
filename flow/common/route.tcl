# Routing stage

set ::clock_tree_built 1
source flow/common/scenes.tcl

# Route globally. Overflow stops the stage, with the crowded places in the
# congestion report.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/7_route_congestion.rpt

# Repair on the global routes, and route the changed nets again. The level
# may first tune what needs the global routes' wires.
global_route -start_incremental
estimate_parasitics -global_routing
if {[info exists ::env(ROUTE_TUNE_TCL)]} {
  set tune_stage 7_global_route
  source $::env(ROUTE_TUNE_TCL)
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_scenes 7_global_route

# Mend antenna violations, if the kit's rules give any
if {[check_antennas -report_file $reports/7_route_antennas_global.rpt] > 0} {
  repair_antennas
}

# Fill the rows before detailed routing, since decap cells placed later can
# break the spacing to wires already routed
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Route in detail on the level's layers
detailed_route -output_drc $reports/7_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Count what the router left
set violations [router_violations $reports/7_route_drc.rpt]
set antennas [check_antennas -report_file $reports/7_route_antennas.rpt]
puts "Route: $violations router violations, $antennas antenna violations"
set channel [open $reports/7_route_summary.rpt w]
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
close $channel
report_design_area > $reports/7_route_area.rpt

save_stage 7_route
