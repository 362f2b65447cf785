# Post-route ECO

set ::clock_tree_built 1
source flow/common/scenes.tcl

# Time the modes that only the ECO reads at the slow corner alone, for
# setup. Their hold is that of the modes above.
if {[info exists ::env(ECO_SETUP_MODES)]} {
  set slow [lindex $corners 0]
  foreach sdc $::env(ECO_SETUP_MODES) {
    set mode [regsub "^${design}_" [file rootname [file tail $sdc]] ""]
    set_mode $mode
    define_scene ${mode}_$slow -mode $mode -liberty [corner_libraries $slow]
    estimate_parasitics -placement
    read_constraints $sdc
    set_propagated_clock [all_clocks]
  }
}
set block [ord::get_db_block]

# Time the routed layout on extracted wires: sign-off's parasitics of each
# corner where ECO_SPEF_DIR names a sign-off run's, else the flow's own
foreach scene [sta::scenes] {
  set corner [lindex [split [$scene name] _] end]
  set spef $::env(ROUTE_SPEF)
  if {$::env(ECO_SPEF_DIR) ne "" && [file exists $::env(ECO_SPEF_DIR)/$corner.spef]} {
    set spef $::env(ECO_SPEF_DIR)/$corner.spef
  }
  puts "ECO: [$scene name] on $spef"
  read_spef -corner [$scene name] $spef
}

# List what misses: slack under the flow's margins in any scene, and slew,
# load or fanout limits. The margins stand for what sign-off and the top's
# flat timing may read worse than the flow.
proc failures {} {
  set found {}
  foreach scene [sta::scenes] {
    foreach {side check margin} [list max setup $::env(SETUP_SLACK_MARGIN) min hold $::env(HOLD_SLACK_MARGIN)] {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      if {$slack < $margin} {
        lappend found [format "%s %s %.1f ps" [$scene name] $check $slack]
      }
    }
  }
  foreach limit {slew capacitance fanout} {
    set count [sta::max_${limit}_violation_count]
    if {$count > 0} {
      lappend found "$count $limit violations"
    }
  }
  return $found
}
report_scenes 8_eco_before

# Note each cell's master, place and status
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Let the level tune what needs the extracted wires
set tuned 0
if {[info exists ::env(ECO_TUNE_TCL)]} {
  set tune_stage 8_eco
  source $::env(ECO_TUNE_TCL)
}
set found [failures]
if {![llength $found] && !$tuned} {
  puts "ECO: nothing misses, the routed layout goes on unchanged"
  save_stage 8_eco
  exit
}
puts "ECO: mending [join [concat $found [expr {$tuned ? [list "$tuned tuned by the level"] : {}}]] {, }]"

# Free the rows
remove_fillers

# Repair on the extracted wires what misses, and only that, since a hold
# repair at the margins can add dozens of buffers where sign-off passes
global_route -start_incremental
if {[lsearch -glob $found "* violations"] >= 0} {
  repair_design
}
if {[lsearch -glob $found "* setup *"] >= 0} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
if {[lsearch -glob $found "* hold *"] >= 0} {
  repair_hold
}

# Let only new and resized cells move while they are legalized
set changed {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    lappend unchanged $inst
  } else {
    lappend changed $inst
  }
}
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2]
}
puts "ECO: [llength $changed] cells new or resized"

# Remove the wires of every net on a changed cell, and of every net that the
# level joined where it took a buffer out, and route them again
set nets {}
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach name [lsort -unique [expr {[info exists ::reroute_nets] ? $::reroute_nets : {}}]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
    lappend nets $net
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt

# Fill the rows again, then route in detail
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -output_drc $reports/8_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set violations [router_violations $reports/8_eco_drc.rpt]
set antennas [check_antennas -report_file $reports/8_eco_antennas.rpt]
puts "ECO: $violations router violations, $antennas antenna violations"
report_design_area > $reports/8_eco_area.rpt

save_stage 8_eco
