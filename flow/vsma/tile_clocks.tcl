# Tile clock pins

# The arrivals are the late ones at SS, the worst over the scenes
proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The middle of a range of arrivals. A tile is clocked against the middle of
# the band registers that launch into it, which keeps the farthest of them
# nearest, since a few of them, such as a clock-gated column, may sit apart
# from the rest.
proc middle {values} {
  expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
}

# Clock pins of the registers that feed a macro's inputs, and of those that
# its outputs reach where asked
proc macro_registers {name inputs with_outputs} {
  set registers {}
  foreach pin [get_fanin -to [get_pins -filter "direction == input" $name/$inputs] -startpoints_only] {
    if {[get_property $pin is_clock]} {
      lappend registers $pin
    }
  }
  if {$with_outputs} {
    foreach pin [get_fanout -from [get_pins -filter "direction == output" $name/*] -endpoints_only] {
      lappend registers {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
    }
  }
  lmap pin $registers { expr {[arrival $pin] > -1e6 ? $pin : [continue]} }
}

# Size a chain of clock buffers for the arrival that the measure gives at a
# pin nearest the target, trying every size of TILE_CLOCK_BUFFERS on each,
# and keep the best. Returns the distance from the target and the sizes.
proc best_sizes {buffers pin target measure} {
  set choices {{}}
  foreach buffer $buffers {
    set grown {}
    foreach choice $choices {
      foreach master $::env(TILE_CLOCK_BUFFERS) {
        lappend grown [concat $choice [list $master]]
      }
    }
    set choices $grown
  }
  set best ""
  foreach choice $choices {
    foreach buffer $buffers master $choice {
      replace_cell $buffer [lindex [get_lib_cells */$master] 0]
    }
    set gap [expr {abs([$measure $pin] - $target)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $choice]
    }
  }
  foreach buffer $buffers master [lindex $best 1] {
    replace_cell $buffer [lindex [get_lib_cells */$master] 0]
  }
  return $best
}

# Read a block's longest clock tree path from its Liberty view, as a table
# over the input slew
proc tree_table {library} {
  set channel [open $library]
  set text [read $channel]
  close $channel
  set start [string first "timing_type : max_clock_tree_path;" $text]
  regexp -start $start {cell_rise\((\w+)\)} $text -> template
  regexp -start $start {values\("([^"]*)"\)} $text -> values
  regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]*)"\)} $text -> index
  list [split $index ,] [split $values ,]
}

# Interpolate the table at a slew, or extend its end segments beyond it
proc tree_path {table slew} {
  lassign $table slews delays
  set position 0
  while {$position < [llength $slews] - 2 && [lindex $slews [expr {$position + 1}]] < $slew} {
    incr position
  }
  lassign [lrange $slews $position $position+1] low high
  lassign [lrange $delays $position $position+1] at_low at_high
  expr {$at_low + ($at_high - $at_low) * ($slew - $low) / ($high - $low)}
}

# The tile's views give the latency of its input registers from an ideal
# edge at its pin, with the late derate, and its longest tree path gives what
# the slew at the pin adds, which is the larger part of the error of a fixed
# estimate
set tile_library [lsearch -inline -glob $::env(MACRO_LIBS) *vsma_tile*]
set channel [open [regsub {\.lib$} $tile_library _input_latency.txt]]
set tile_inputs [dict create {*}[read $channel]]
close $channel
set tile_tree [tree_table $tile_library]
set tile_base [expr {([dict get $tile_inputs min] + [dict get $tile_inputs max]) / 2 \
  - $::env(CLOCK_LATE_DERATE) * [tree_path $tile_tree 0]}]
proc tile_registers {pin} {
  expr {[arrival $pin] + $::tile_base + $::env(CLOCK_LATE_DERATE) * [tree_path $::tile_tree [get_property $pin slew_max_rise]]}
}
puts [format "Clock: the tile's input registers clock %.1f to %.1f ps behind an ideal edge at its pin" \
  [dict get $tile_inputs min] [dict get $tile_inputs max]]
