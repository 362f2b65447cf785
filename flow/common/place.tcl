# Placement stage

source flow/common/load.tcl

# Buffer the ports
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# Buffer the inputs held by case analysis, which buffer_ports passes over
proc buffer_inputs {} {
  set added 0
  foreach port [all_inputs -no_clocks] {
    set net [get_nets -of_objects $port]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $loads]] is_buffer]} {
      continue
    }
    insert_buffer -net [get_name $net] -buffer_cell $::env(PORT_BUFFER) -buffer_name held_input -net_name held_input
    incr added
  }
  return $added
}
buffer_inputs

# Fix the spare clusters and the revision ties in place
set spares [expr {[info exists ::env(SPARE_GRID)] && $::env(SPARE_GRID) ne ""}]
if {$spares} {
  source flow/common/spares.tcl
}

# Place for timing
# Let the level plan its own buffering first
if {[info exists ::env(PLACE_PRE_TCL)] && $::env(PLACE_PRE_TCL) ne ""} {
  source $::env(PLACE_PRE_TCL)
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Repair slew, load and fanout, then legalize. Timing-driven placement can
# take the buffer off an input whose loads lie close to its pin, so each
# such input gets one again.
estimate_parasitics -placement
repair_design
puts "Place: [buffer_inputs] inputs buffered again after placement"
detailed_placement
check_placement
if {$spares} {
  report_spare_reach $reports/spares.rpt
}

# Join the new buffers to the supplies
global_connect

# Report timing at SS on placement wires, with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.rpt
report_worst_slack -max -digits 1 > $reports/4_place_slack.rpt
report_worst_slack -min -digits 1 >> $reports/4_place_slack.rpt
report_tns -digits 1 >> $reports/4_place_slack.rpt
report_design_area > $reports/4_place_area.rpt
report_cell_usage > $reports/4_place_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_limits.rpt

save_stage 4_place
write_verilog $results/4_place.v
