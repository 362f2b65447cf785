# Clock tree stage

source flow/common/scenes.tcl

# Let the level prepare its sinks, such as macros that join the tree later
if {[info exists ::env(CTS_PRE_TCL)]} {
  source $::env(CTS_PRE_TCL)
}

# Build the tree. The skew bound keeps the builder from spending skew on
# data paths, and the clock gates' branches are balanced with the rest.
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -max_skew $::env(CLOCK_MAX_SKEW)

# Let the level hang those sinks on the tree
if {[info exists ::env(CTS_POST_TCL)]} {
  source $::env(CTS_POST_TCL)
}

# Legalize the tree's buffers
detailed_placement
global_connect

# Read the constraints again, so that the port budgets count from the
# registers' mean arrival on the tree
set ::clock_tree_built 1
read_modes

# Report the insertion delay and skew before repair
file delete $reports/6_cts_clock.rpt
report_clocks $reports/6_cts_clock.rpt "Before repair"

# Repair slew and load, then setup and hold in every mode at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold
detailed_placement
check_placement
global_connect

# Report the tree and the timing after repair
estimate_parasitics -placement
report_clocks $reports/6_cts_clock.rpt "After repair"
report_scenes 6_cts
report_design_area > $reports/6_cts_area.rpt
report_cell_usage > $reports/6_cts_cells.rpt

save_stage 6_cts
