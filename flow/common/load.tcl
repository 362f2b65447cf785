# Stage start

set_thread_count $::env(NUM_THREADS)
set design $::env(DESIGN_NAME)
set results $::env(DESIGN_BUILD)
set reports $results/reports
file mkdir $reports

# Read the kit and the macros at the slow corner, or at the one asked for
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}

# Read the previous stage as a database or a DEF, or the netlist at the first
set stage_input $::env(STAGE_INPUT)
if {$stage_input eq ""} {
  read_verilog $::env(NETLIST)
  link_design $design
} elseif {[file extension $stage_input] eq ".def"} {
  read_def $stage_input
} else {
  read_db $stage_input
}

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
  source $::env(LAYOUT_TOOL_SETTINGS)
}

# Read the constraints, noting every query that matches nothing
proc read_constraints {sdc} {
  set ::unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::unwatched_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [::unwatched_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  read_sdc $sdc
  foreach query $queries {
    rename $query {}
    rename ::unwatched_$query $query
  }
  if {[llength $::unmatched]} {
    error "$sdc: [llength $::unmatched] queries match nothing: [join $::unmatched {; }]"
  }
}
read_constraints $::env(SDC)

# Set wire values and the cells that repair may use
source $::env(RC_TCL)
set_dont_use $::env(LAYOUT_DONT_USE)

# Keep routing to the level's layers, once the floorplan has made the tracks
proc set_layer_range {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
if {$stage_input ne ""} {
  set_layer_range
}

# Save a stage as a database and a DEF
proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
