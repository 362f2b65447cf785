# Abstract of a level

# Write the constraints as one file without the port drivers. The timing
# model would otherwise count the clock port's driving cell into every arc,
# and the top would read the block's hold about 25 ps better than flat timing.
set corner $::env(CORNER)
set folder $::env(ABSTRACT_DIR)
file mkdir $folder
proc inline_sdc {file} {
  set text {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*source\s+(\S+\.sdc)} $line -> piece]} {
      append text [inline_sdc $piece]
    } elseif {![regexp {^\s*set_driving_cell} $line]} {
      append text $line \n
    }
  }
  close $channel
  return $text
}
set model_sdc $folder/model_$corner.sdc
set channel [open $model_sdc w]
puts -nonewline $channel [inline_sdc $::env(SDC)]
close $channel
set ::env(SDC) $model_sdc

# Take the macros' views of this corner, where the level names them
if {[info exists ::env(${corner}_MACRO_LIBS)]} {
  set ::env(MACRO_LIBS) $::env(${corner}_MACRO_LIBS)
}

# Load the level at this corner alone. A routed level is timed on its tree
# and its extracted wires, a placed one with ideal clocks on estimates.
set routed [expr {$::env(ABSTRACT_SPEF) ne ""}]
set ::clock_tree_built $routed
source flow/common/load.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# Write the views
write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib

# Write the clock latency of the registers that the level's data inputs
# reach, from an ideal edge at the clock pin, for a level above that clocks
# its own registers against them. The model's tree paths cover every
# register, and these sit at one end of them.
if {[info exists ::env(ABSTRACT_INPUT_LATENCY)]} {
  set latencies {}
  foreach pin [get_fanout -from [get_ports $::env(ABSTRACT_INPUT_LATENCY)] -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      lappend latencies [get_property $clock_pin arrival_max_rise]
    }
  }
  if {![llength $latencies]} {
    error "no register is reached from $::env(ABSTRACT_INPUT_LATENCY)"
  }
  set latencies [lsort -real $latencies]
  set channel [open $folder/${design}_${corner}_input_latency.txt w]
  puts $channel [format "registers %d\nmin %.2f\nmean %.2f\nmax %.2f" [llength $latencies] [lindex $latencies 0] \
    [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [lindex $latencies end]]
  close $channel
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}

# Parts of the special wires and their vias that lie beyond the die, by
# layer, in microns
proc outside_shapes {block dbu} {
  set die [$block getDieArea]
  set west [$die xMin]
  set south [$die yMin]
  set east [$die xMax]
  set north [$die yMax]
  set outside {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
        foreach shape $shapes {
          set layer [[$shape getTechLayer] getName]
          set x0 [$shape xMin]
          set y0 [$shape yMin]
          set x1 [$shape xMax]
          set y1 [$shape yMax]
          set parts {}
          if {$y0 < $south} { lappend parts [list $x0 $y0 $x1 [expr {min($y1, $south)}]] }
          if {$y1 > $north} { lappend parts [list $x0 [expr {max($y0, $north)}] $x1 $y1] }
          if {$x0 < $west} { lappend parts [list $x0 $y0 [expr {min($x1, $west)}] $y1] }
          if {$x1 > $east} { lappend parts [list [expr {max($x0, $east)}] $y0 $x1 $y1] }
          foreach part $parts {
            dict set outside $layer [lmap value $part { expr {double($value) / $dbu} }] 1
          }
        }
      }
    }
  }
  set result {}
  foreach layer [lsort [dict keys $outside]] {
    dict set result $layer [lsort [dict keys [dict get $outside $layer]]]
  }
  return $result
}

# Clip the obstructions to the die. The writer blocks each layer a little
# beyond the die's edge, which shuts in the pins that end on the edge, so
# that a level above cannot reach them. A level that abuts its neighbours
# keeps them off its west and east edge strips too, which hold only pins.
if {$corner eq "SS"} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bounds [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
  if {[info exists ::env(ABSTRACT_EDGE_KEEPOUT)]} {
    lset bounds 0 [expr {[lindex $bounds 0] + $::env(ABSTRACT_EDGE_KEEPOUT)}]
    lset bounds 2 [expr {[lindex $bounds 2] - $::env(ABSTRACT_EDGE_KEEPOUT)}]
  }
  set channel [open $folder/$design.lef]
  set lines [split [read $channel] \n]
  close $channel
  set inside_obstruction 0
  set clipped {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside_obstruction 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set inside_obstruction 0
    }
    if {$inside_obstruction && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
      lassign $bounds west south east north
      set line [format "%s%g %g %g %g%s" $head [expr {max($x0, $west)}] [expr {max($y0, $south)}] \
        [expr {min($x1, $east)}] [expr {min($y1, $north)}] $tail]
    }
    lappend clipped $line
  }

  # Block the grid's metal and cuts that the level draws beyond its die, on
  # their own shapes. The clipping above leaves them out, and a level above
  # would otherwise route closer to them than the kit's spacing allows.
  if {[info exists ::env(ABSTRACT_OUTSIDE_SHAPES)] && $::env(ABSTRACT_OUTSIDE_SHAPES)} {
    set outside [outside_shapes [ord::get_db_block] $dbu]
    set index [lsearch -regexp $clipped {^\s*OBS\s*$}]
    if {$index < 0} {
      error "the abstract of $design has no obstructions to add to"
    }
    set added {}
    dict for {layer rectangles} $outside {
      lappend added "    LAYER $layer ;"
      foreach rectangle $rectangles {
        lappend added [format "     RECT  %g %g %g %g ;" {*}$rectangle]
      }
    }
    set clipped [linsert $clipped [expr {$index + 1}] {*}$added]
    puts "abstract: [llength $added] lines of obstructions beyond the die on [join [dict keys $outside]]"
  }

  set channel [open $folder/$design.lef w]
  puts -nonewline $channel [join $clipped \n]
  close $channel
}
