# Synthesis script

set output [lindex $argv 0]
set stages [lindex $argv 1]
set reports [file dirname $output]/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)

# Read the slow corner, LVT first, then the macros
foreach library [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
flow_source $::env(RC_TCL)

# Keep to flops that have a scan twin, and infer no clock gates or latches
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL under its own name and polarity, so that
# sign-off's comparison with the RTL pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $::env(DESIGN_NAME) {*}$boxes {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# Leave room for what layout loses: a late derate 5% above sign-off's, and
# setup uncertainty for the clock tree's skew, which synthesis does not see
set_timing_derate -late 1.10
set_clock_uncertainty -setup $::env(SYNTH_SETUP_MARGIN) [all_clocks]

# Build and report
synthesize -stages $stages
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_estimate > $reports/synth_estimate.rpt
write_netlist $output
