# Timing scenes for every mode and corner

# Load the level without constraints. Each mode's are read below, once every
# corner is there, so that the port budgets pick their reference register at
# every corner, as sign-off does.
set ::env(SDC) /dev/null
source flow/common/load.tcl

# Route the clocks on the upper layers of the level's range, and estimate
# their wires on the layer of the tree. The kit's own estimate is close to
# M2's resistance and gives a deep tree of small buffers.
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Read the other corners' libraries, with the macros' views of each corner
# where the level names them
set corners [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : "SS FF"}]
proc corner_libraries {corner} {
  set macros [expr {[info exists ::env(${corner}_MACRO_LIBS)] ? $::env(${corner}_MACRO_LIBS) : $::env(MACRO_LIBS)}]
  concat $::env(${corner}_LIBS) $macros
}
foreach corner [lrange $corners 1 end] {
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
}

# Make a scene for each mode at each corner, named like func_SS. A mode is
# named after its SDC file, less the level's name.
set modes {}
foreach sdc $::env(SDC_MODES) {
  set mode [regsub "^${design}_" [file rootname [file tail $sdc]] ""]
  dict set modes $mode $sdc
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
  }
}

# Read each mode's constraints on placement wires, with propagated clocks
# once the tree is built
set ::clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
proc read_modes {} {
  estimate_parasitics -placement
  dict for {mode sdc} $::modes {
    set_mode $mode
    read_constraints $sdc
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
}
read_modes

# Report slack and limits in every scene
proc report_scenes {stage} {
  set file [open $::reports/${stage}_timing.rpt w]
  puts $file [format "%-10s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $file [format "%-10s %10.1f %10.1f %10.1f %10.1f" [$scene name] {*}$figures]
    puts [format "Timing %s %-10s setup %7.1f ps (TNS %.1f), hold %7.1f ps (TNS %.1f)" $stage [$scene name] {*}$figures]
  }
  close $file
  foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -scenes $name -path_delay max -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $::reports/${stage}_setup_$name.rpt
    report_checks -scenes $name -path_delay min -group_path_count 10 -format full_clock_expanded \
      -digits 1 > $::reports/${stage}_hold_$name.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_limits.rpt
}

# Report each clock's insertion delay and skew in every scene
proc report_clocks {file title} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    set channel [open $file a]
    puts $channel "$title, scene $name"
    close $channel
    report_clock_latency -scenes $name -digits 1 >> $file
    report_clock_skew -scenes $name -digits 1 >> $file
  }
}

# Count the markers that the router left in its report
proc router_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Repair hold with the kit's delay cells, which are barred elsewhere. They pad
# the inputs, whose registers wait for the band's skew, in fewer cells than
# small buffers do.
proc repair_hold {} {
  unset_dont_use $::env(DELAY_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  set_dont_use $::env(DELAY_CELLS)
}
