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
  set data [lmap pin [get_pins -filter "direction == input" $name/$inputs] {
    expr {[get_property $pin is_clock] ? [continue] : $pin}
  }]
  foreach pin [get_fanin -to $data -startpoints_only] {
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

# Branches of the band's tree that launch into the tiles, their reset
# registers included, each by the clock
# pin where it can be delayed: a clock gate's with the registers behind it,
# and a register's own where no gate stands in front. The tree builder
# balances a gated branch against the others only coarsely, and a column's
# branches came out up to 20 ps apart, which a tile centred on them all has
# to split. Each branch is therefore delayed at that pin until it clocks with
# the latest of them.
proc gate_branches {} {
  set launching {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "vsma_tile"} {
      foreach pin [concat [macro_registers [$inst getName] in_* 0] [macro_registers [$inst getName] rst_n 0]] {
        dict set launching [get_full_name $pin] $pin
      }
    }
  }

  # Gated registers that launch into those, such as the read registers in
  # front of the column registers, follow them to the target. Left at the
  # tree's arrival they launch up to 35 ps before the delayed column
  # registers capture at FF, and every bit of the broadcast needed hold
  # buffers. They do not set the target, and ungated ones stay as they are.
  set feeding {}
  if {$::env(GATE_CLOCK_FEEDERS)} {
    set inputs [lmap pin [dict values $launching] { get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/D }]
    foreach pin [get_fanin -to [concat {*}$inputs] -startpoints_only] {
      set name [get_full_name $pin]
      if {[get_property $pin is_clock] && ![dict exists $launching $name]} {
        dict set feeding $name $pin
      }
    }

    # So do the gated registers that write into the SRAMs. The SRAMs are
    # hung ahead of their registers' mean, and an early write branch both
    # shortens the lead that their 50 ps hold needs and lowers the band's
    # earliest clock pin.
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match fakeram* [[$inst getMaster] getName]]} {
        foreach pin [macro_registers [get_full_name [sta::db_inst_to_sta $inst]] * 0] {
          set name [get_full_name $pin]
          if {![dict exists $launching $name]} {
            dict set feeding $name $pin
          }
        }
      }
    }
  }

  set branches {}
  set ::feeder_branches {}
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set sinks {}
    set feeders {}
    foreach pin [get_fanout -from $output -endpoints_only] {
      set name [get_full_name $pin]
      if {[dict exists $launching $name]} {
        lappend sinks $pin
        dict unset launching $name
      } elseif {[dict exists $feeding $name]} {
        lappend feeders $pin
      }
    }
    set gate_pin [get_pins -of_objects $gate -filter "is_clock && direction == input"]
    if {[llength $sinks]} {
      dict set branches $gate_pin $sinks
    } elseif {[llength $feeders]} {
      dict set branches $gate_pin $feeders
      lappend ::feeder_branches [get_full_name $gate_pin]
    }
  }
  dict for {name pin} $launching {
    dict set branches $pin [list $pin]
  }
  return $branches
}

# Mean arrival of a branch's launching registers, and the latest of them
proc branch_arrival {pin} {
  mean [lmap sink [dict get $::gate_sinks $pin] { arrival $sink }]
}
proc branch_latest {pin} {
  tcl::mathfunc::max {*}[lmap sink [dict get $::gate_sinks $pin] { arrival $sink }]
}

# The delay buffers in front of a branch, the one next to it first
proc gate_delays {pin} {
  set buffers {}
  while {1} {
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
      -filter "direction == output"]]
    if {![llength $driver] || ![string match gate_clock_delay* [get_name $driver]]} {
      return $buffers
    }
    lappend buffers $driver
    set pin [get_pins -of_objects $driver -filter "direction == input"]
  }
}

# A branch's arrival without its delays, from where the first of them is
# fed. The target comes from these, so that delays added at one stage do not
# raise it at the next.
proc natural_arrival {pin} {
  set buffers [gate_delays $pin]
  if {![llength $buffers]} {
    return [branch_arrival $pin]
  }
  set input [get_pins -of_objects [lindex $buffers end] -filter "direction == input"]
  expr {[branch_arrival $pin] - [arrival $pin] + [arrival $input]}
}

# Size a branch's delays for the arrival nearest the target, and the clock
# gate with them where the branch has one. A gate's size moves its branch by
# a few ps, finer than a delay can. Returns the distance from the target.
proc fit_branch {pin buffers target} {
  set gate [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $gate ref_name]]} {
    return [lindex [best_sizes [lrange $buffers end-1 end] $pin $target branch_arrival] 0]
  }
  set best ""
  foreach master $::env(GATE_CLOCK_CELLS) {
    replace_cell $gate [lindex [get_lib_cells */$master] 0]
    set fit [best_sizes [lrange $buffers end end] $pin $target branch_arrival]
    if {$best eq "" || [lindex $fit 0] < [lindex $best 0]} {
      set best [list [lindex $fit 0] $master [lindex $fit 1]]
    }
  }
  replace_cell $gate [lindex [get_lib_cells */[lindex $best 1]] 0]
  foreach buffer [lrange $buffers end end] size [lindex $best 2] {
    replace_cell $buffer [lindex [get_lib_cells */$size] 0]
  }
  return [lindex $best 0]
}

# Take a delay buffer out of its branch again
proc remove_delay {buffer} {
  set inst [sta::sta_to_db_inst $buffer]
  set input_net ""
  set output_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      set input_net [$iterm getNet]
    } else {
      set output_net [$iterm getNet]
    }
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net

  # Route the joined net again, where it was routed. The ECO replaces its
  # wires once its incremental routing has started, or the router would
  # leave the net open.
  if {[$input_net getWire] ne "NULL"} {
    lappend ::reroute_nets [$input_net getName]
  }
}

# In the ECO a pin already within its tolerance is left as it is. Resizing
# a buffer reroutes the net that feeds it, and on a shared trunk that moved
# the other branches by up to 30 ps, more than any gain inside the tolerance.
proc held {distance tolerance} {
  expr {[info exists ::tune_stage] && $::tune_stage eq "8_eco" && abs($distance) <= $tolerance}
}

# Bring every branch to the latest, with delay buffers in front of it and
# the gate's size chosen for the arrival nearest the target. A single buffer
# is a coarse step (15 to 25 ps at SS), and the gate's size the fine one. The estimate of the wires
# at hand is redone by estimate, a command. Reports each gate to the file
# given and returns the number of gates changed.
proc balance_gates {report_file estimate} {
  set ::gate_sinks [gate_branches]
  set pins [dict keys $::gate_sinks]
  set before [dict create]
  set natural {}
  foreach pin $pins {
    dict set before $pin [branch_arrival $pin]
    if {[get_full_name $pin] ni $::feeder_branches} {
      lappend natural [natural_arrival $pin]
    }
  }
  set target [expr {[tcl::mathfunc::max {*}$natural] + $::env(GATE_CLOCK_BASE)}]
  set ::gate_target $target
  set changed 0
  set report [open $report_file w]
  puts $report [format "%-48s %9s %12s %12s %s" branch registers "before (ps)" "after (ps)" "cells"]
  foreach pin $pins {
    set buffers [gate_delays $pin]
    if {[held [expr {$target - [branch_arrival $pin]}] $::env(GATE_CLOCK_TOLERANCE)]
        && [branch_latest $pin] - $target <= $::env(GATE_CLOCK_LATE)} {
      puts $report [format "%-48s %9d %12.1f %12.1f %s" [get_full_name [get_cells -of_objects $pin]] \
        [llength [dict get $::gate_sinks $pin]] [dict get $before $pin] [dict get $before $pin] held]
      continue
    }
    foreach buffer $buffers {
      unset_dont_touch $buffer
    }

    # Size the delays from the stage before, and take out the farthest while
    # the branch still ends late
    fit_branch $pin $buffers $target
    while {[llength $buffers]} {
      if {[branch_latest $pin] - $target <= $::env(GATE_CLOCK_LATE)} {
        break
      }
      remove_delay [lindex $buffers end]
      set buffers [lrange $buffers 0 end-1]
      eval $estimate
      fit_branch $pin $buffers $target
    }
    while {[llength $buffers] < $::env(GATE_CLOCK_DELAYS)} {
      set gap [expr {$target - [branch_arrival $pin]}]
      if {$gap <= $::env(GATE_CLOCK_TOLERANCE)} {
        break
      }

      # Add a delay and size it with the one before, and take it out again
      # where it brings the branch no nearer, or its latest register more
      # than GATE_CLOCK_LATE past the target. That bound keeps the band's
      # latest register, and with it the skew, where the widest gated
      # branch puts it anyway, while a single register may end a little
      # late rather than a delay early.
      set sizes [lmap buffer [concat [lrange $buffers end-1 end] [get_cells -of_objects $pin]] {
        get_property $buffer ref_name
      }]
      set input [expr {[llength $buffers] ? [get_pins -of_objects [lindex $buffers end] -filter "direction == input"] : $pin}]
      lappend buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $input -buffer_name gate_clock_delay \
        -net_name gate_clock_delay]
      eval $estimate
      set distance [fit_branch $pin $buffers $target]
      if {$distance >= abs($gap) || [branch_latest $pin] - $target > $::env(GATE_CLOCK_LATE)} {
        remove_delay [lindex $buffers end]
        set buffers [lrange $buffers 0 end-1]
        foreach buffer [concat [lrange $buffers end-1 end] [get_cells -of_objects $pin]] size $sizes {
          replace_cell $buffer [lindex [get_lib_cells */$size] 0]
        }
        eval $estimate
        break
      }
    }
    foreach buffer $buffers {
      set_dont_touch $buffer
    }
    set after [branch_arrival $pin]
    if {abs($after - [dict get $before $pin]) > 0.05} {
      incr changed
    }
    puts $report [format "%-48s %9d %12.1f %12.1f %s" [get_full_name [get_cells -of_objects $pin]] \
      [llength [dict get $::gate_sinks $pin]] [dict get $before $pin] $after \
      [join [lmap cell [concat [get_cells -of_objects $pin] $buffers] { get_property $cell ref_name }]]]
  }
  puts $report [format "target %.1f ps" $target]
  close $report
  puts [format "Gate clocks: %d branches brought to %.1f ps, %d changed" [llength $pins] $target $changed]
  return $changed
}

# An SRAM's clock pin leads the mean of its registers by SRAM_CLOCK_LEAD for
# the 50 ps hold of its inputs, but clocks no more than SRAM_CLOCK_FLOOR
# before the band's target, which bounds the skew. The SRAM read paths need
# no lead.
proc sram_target {register_arrival} {
  expr {max($register_arrival - $::env(SRAM_CLOCK_LEAD), $::gate_target - $::env(SRAM_CLOCK_FLOOR))}
}

# Size each SRAM's clock buffers again on the wires at hand, for the lead
# over its registers that the tree step gave it. The buffers are those that
# the tree step hung the pin from, the two nearest the pin, past the SRAM's
# own clock gate. The estimate of the wires at hand is redone by estimate, a
# command. Returns the number of SRAMs changed.
proc tune_macro_clocks {report_file estimate} {
  set changed 0
  set report [open $report_file w]
  puts $report [format "%-40s %9s %10s %10s %10s %s" macro registers "reg (ps)" "before" "after" buffers]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set name [get_full_name [sta::db_inst_to_sta $inst]]
    set registers [macro_registers $name * 1]
    set register_arrival [mean [lmap pin $registers { arrival $pin }]]
    set target [sram_target $register_arrival]
    set clock_pin [sta::db_to_sta_pin [$inst findITerm clk]]
    set before [arrival $clock_pin]
    if {[held [expr {$target - $before}] $::env(SRAM_CLOCK_TOLERANCE)]} {
      puts $report [format "%-40s %9d %10.1f %10.1f %10.1f %s" $name [llength $registers] \
        $register_arrival [expr {$before - $register_arrival}] [expr {$before - $register_arrival}] held]
      continue
    }
    set buffers {}
    set load $clock_pin
    while {[llength $buffers] < 2} {
      set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $load] \
        -filter "direction == output"]]
      if {[llength $driver] && [string match ICG* [get_property $driver ref_name]]} {
        set load [get_pins -of_objects $driver -filter "is_clock && direction == input"]
        continue
      }
      if {![llength $driver] || ![string match macro_clock* [get_name $driver]]} {
        break
      }
      lappend buffers $driver
      set load [get_pins -of_objects $driver -filter "direction == input"]
    }
    foreach buffer $buffers {
      unset_dont_touch $buffer
    }
    if {[llength $buffers]} {
      best_sizes $buffers $clock_pin $target arrival
    }

    # Put up to two delays in front where sizes leave the pin early by more
    # than SRAM_CLOCK_TOLERANCE. The tree step padded the pin on placement
    # wires, and on routed ones several SRAMs came out 10 ps earlier, which
    # set the skew.
    while {[llength $buffers] && [llength $buffers] < 4 &&
           $target - [arrival $clock_pin] > $::env(SRAM_CLOCK_TOLERANCE)} {
      set gap [expr {$target - [arrival $clock_pin]}]
      set sizes [lmap buffer $buffers { get_property $buffer ref_name }]
      set input [get_pins -of_objects [lindex $buffers end] -filter "direction == input"]
      set pad [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $input -buffer_name macro_clock_delay \
        -net_name macro_clock_delay]
      eval $estimate
      set fit [best_sizes [list $pad [lindex $buffers 0]] $clock_pin $target arrival]
      if {[lindex $fit 0] >= abs($gap)} {
        remove_delay $pad
        eval $estimate
        foreach buffer $buffers size $sizes {
          replace_cell $buffer [lindex [get_lib_cells */$size] 0]
        }
        break
      }
      lappend buffers $pad
    }
    foreach buffer $buffers {
      set_dont_touch $buffer
    }
    if {abs([arrival $clock_pin] - $before) > 0.05} {
      incr changed
    }
    puts $report [format "%-40s %9d %10.1f %10.1f %10.1f %s" $name [llength $registers] \
      $register_arrival [expr {$before - $register_arrival}] [expr {[arrival $clock_pin] - $register_arrival}] \
      [join [lmap buffer $buffers { get_property $buffer ref_name }]]]
  }
  close $report
  return $changed
}
