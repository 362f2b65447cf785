# Port timing of a routed level

# Time every port from its own clock's edge at the pin, with no delay or
# margin outside, which is how a timing model states its arcs. The port
# delays of the SDC are replaced by zero on the same clock, and its bounds
# on single paths are dropped, since a model has none. The rest stands:
# clocks, case analysis, false paths, derates and loads.
set corner $::env(PORT_TIMING_CORNER)
set output $::env(PORT_TIMING_OUTPUT)
puts "port_timing: $::env(DESIGN_NAME) at $corner"

set ::port_clocks {}
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    foreach port [get_ports [lindex $args end]] {
      set name [get_full_name $port]
      if {![dict exists $::port_clocks $name]} {
        dict set ::port_clocks $name $clock
        sdc_COMMAND -clock $clock 0 $port
      }
    }
  }]
}
rename set_max_delay sdc_set_max_delay
proc set_max_delay {args} {
  puts "port_timing: left out set_max_delay $args"
}

# Load the routed level at this corner with its extracted wires, and with
# the macros' views of that corner where the level names them
set ::env(CORNER) $corner
if {[info exists ::env(${corner}_MACRO_LIBS)]} {
  set ::env(MACRO_LIBS) $::env(${corner}_MACRO_LIBS)
}
set ::env(SDC) $::env(PORT_TIMING_SDC)
set ::clock_tree_built 1
source flow/common/load.tcl
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
read_spef $::env(PORT_TIMING_SPEF)
puts "port_timing: [dict size $::port_clocks] ports timed at zero delay"

# Write the arcs in ps: setup and hold at inputs, from the clock's edge at
# its pin, over the paths into the level's registers and blocks; at outputs
# the arrival from the launching registers, and from the inputs through
# logic alone. Each is the worst over rise and fall.
proc worst_path {args} {
  foreach path [find_timing_paths {*}$args -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack < 1e6 && $slack > -1e6} {
      return $path
    }
  }
  return ""
}

# The worst path for each capturing clock, as {clock path ...}. The clocks
# share their edges at zero, so a setup check spans the shorter period.
proc worst_by_clock {args} {
  set found {}
  foreach path [find_timing_paths {*}$args -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set clock [get_property $path endpoint_clock]
    if {$clock ne "" && $slack < 1e6 && $slack > -1e6 && ![dict exists $found [get_name $clock]]} {
      dict set found [get_name $clock] $path
    }
  }
  return $found
}

set channel [open $output w]
puts $channel "# $::env(DESIGN_NAME) at $corner: kind port clock ps period"
set counts {}
set registers [all_registers -clock_pins]
dict for {name clock} $::port_clocks {
  set port [get_ports $name]
  set period [get_property [get_clocks $clock] period]
  set figures {}
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only]
    set ends [lmap pin $ends { expr {[string first / [get_full_name $pin]] >= 0 ? $pin : [continue]} }]
    if {[llength $ends]} {
      dict for {capture path} [worst_by_clock -from $port -to $ends -path_delay max] {
        set capture_period [get_property [get_clocks $capture] period]
        set separation [expr {min($period, $capture_period)}]
        lappend figures setup $capture [expr {$separation - [get_property $path slack]}] $capture_period
      }
      dict for {capture path} [worst_by_clock -from $port -to $ends -path_delay min] {
        lappend figures hold $capture [expr {-[get_property $path slack]}] [get_property [get_clocks $capture] period]
      }
    }
  } else {
    foreach {side kind} {max clock_to_output_max min clock_to_output_min} {
      set path [worst_path -from $registers -to $port -path_delay $side]
      if {$path ne ""} {
        lappend figures $kind $clock [get_property $path arrival] $period
      }
    }
    foreach input [get_fanin -to $port -startpoints_only] {
      if {[string first / [get_full_name $input]] < 0 && [dict exists $::port_clocks [get_full_name $input]]} {
        foreach {side kind} {max combinational_max min combinational_min} {
          set path [worst_path -from $input -to $port -path_delay $side]
          if {$path ne ""} {
            lappend figures $kind [get_full_name $input] [get_property $path arrival] $period
          }
        }
      }
    }
  }
  foreach {kind related value related_period} $figures {
    puts $channel [format "%s %s %s %.2f %.2f" $kind $name $related $value $related_period]
    dict incr counts $kind
  }
}

# Write each clock's latency over its registers, early and late
foreach clock [all_clocks] {
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {[llength $late]} {
    set period [get_property $clock period]
    puts $channel [format "latency_min - %s %.2f %.2f" [get_name $clock] [tcl::mathfunc::min {*}$early] $period]
    puts $channel [format "latency_max - %s %.2f %.2f" [get_name $clock] [tcl::mathfunc::max {*}$late] $period]
    dict incr counts latency
  }
}
close $channel
puts "port_timing: wrote $output ([join [lmap {kind count} $counts { list $kind $count }] {, }])"
