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

# Metal and cut shapes that the level draws beyond its die, by layer, in
# microns: the parts of its special wires and their vias, and of its
# instances' pins and obstructions, that lie beyond the die. An instance's
# master counts with its own shapes beyond its outline, such as a hardened
# block's grid, which that block's abstract carries, or a cell's rails. A
# part within one of the level's pins is left out, and so is an instance's
# part within one already taken.
proc outside_parts {box die} {
  lassign $die west south east north
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set parts {}
  if {$y0 < $south} { lappend parts [list $x0 $y0 $x1 [expr {min($y1, $south)}]] }
  if {$y1 > $north} { lappend parts [list $x0 [expr {max($y0, $north)}] $x1 $y1] }
  if {$x0 < $west} { lappend parts [list $x0 $y0 [expr {min($x1, $west)}] $y1] }
  if {$x1 > $east} { lappend parts [list [expr {max($x0, $east)}] $y0 $x1 $y1] }
  return $parts
}
proc shape_boxes {box} {
  return [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
}
proc master_boxes {master} {
  set boxes {}
  foreach box [$master getObstructions] {
    lappend boxes {*}[shape_boxes $box]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes {*}[shape_boxes $box]
      }
    }
  }
  return $boxes
}
proc within {shapes layer part} {
  if {[dict exists $shapes $layer]} {
    lassign $part x0 y0 x1 y1
    foreach shape [dict keys [dict get $shapes $layer]] {
      lassign $shape a0 b0 a1 b1
      if {$a0 <= $x0 && $b0 <= $y0 && $x1 <= $a1 && $y1 <= $b1} {
        return 1
      }
    }
  }
  return 0
}
proc outside_shapes {block dbu} {
  set area [$block getDieArea]
  set die [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  # The level's own pins show their shapes already
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
  }
  set outside {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach shape [shape_boxes $box] {
          set layer [[$shape getTechLayer] getName]
          foreach part [outside_parts $shape $die] {
            if {![within $pins $layer $part]} {
              dict set outside $layer $part 1
            }
          }
        }
      }
    }
  }

  # Each master's shapes and how far they reach beyond its outline, so that
  # only the instances within that reach of the die's edge are looked at
  set masters {}
  foreach master [$block getMasters] {
    set boxes [master_boxes $master]
    set reach 0
    foreach box $boxes {
      set reach [expr {max($reach, -[$box xMin], -[$box yMin], [$box xMax] - [$master getWidth],
        [$box yMax] - [$master getHeight])}]
    }
    dict set masters [$master getName] [list $reach $boxes]
  }
  lassign $die west south east north
  foreach inst [$block getInsts] {
    lassign [dict get $masters [[$inst getMaster] getName]] reach boxes
    set bounds [$inst getBBox]
    if {[$bounds xMin] - $reach >= $west && [$bounds yMin] - $reach >= $south &&
        [$bounds xMax] + $reach <= $east && [$bounds yMax] + $reach <= $north} {
      continue
    }
    set transform [$inst getTransform]
    foreach box $boxes {
      set rect [$box getBox]
      $transform apply $rect
      set layer [[$box getTechLayer] getName]
      foreach part [outside_parts $rect $die] {
        if {![within $pins $layer $part] && ![within $outside $layer $part]} {
          dict set outside $layer $part 1
        }
      }
    }
  }

  set result {}
  foreach layer [lsort [dict keys $outside]] {
    set rectangles [lmap part [dict keys [dict get $outside $layer]] {
      lmap value $part { expr {double($value) / $dbu} }
    }]
    dict set result $layer [lsort -unique $rectangles]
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

  # Block the metal and cuts that the level draws beyond its die, on their
  # own shapes. The clipping above leaves them out, and a level above would
  # otherwise route closer to them than the kit's spacing allows.
  set outside [outside_shapes [ord::get_db_block] $dbu]
  if {[dict size $outside]} {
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
  }
  puts "abstract: [llength [concat {*}[dict values $outside]]] obstructions beyond the die[expr {[dict size $outside] ? " on [join [dict keys $outside]]" : ""}]"

  set channel [open $folder/$design.lef w]
  puts -nonewline $channel [join $clipped \n]
  close $channel
}
