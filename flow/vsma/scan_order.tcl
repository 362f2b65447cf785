# Scan chain order on the clock tree

# The chains were stitched by place, before the tree was built, so that
# neighbours in a chain often hang on branches that clock apart, and the
# hold repair of the shift path took most of the top's buffers. Each top
# segment is ordered again here on the built tree. The flops of one clock
# net stay together, and the nets follow one another from the latest
# arrival to the earliest, so that no flop shifts into one that clocks much
# later. Among the nets within SCAN_ORDER_BIN of the latest left, the
# nearest comes next. Each chain keeps its flops, its length and its ends.
set order_bin $::env(SCAN_ORDER_BIN)
estimate_parasitics -placement

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Order a group of flops by the nearest next, from a place
proc nearest_first {flops from} {
  set order {}
  set left $flops
  while {[llength $left]} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $left]} {incr index} {
      set step [distance $from [centre [lindex $left $index]]]
      if {$best_distance eq "" || $step < $best_distance} {
        set best $index
        set best_distance $step
      }
    }
    set from [centre [lindex $left $best]]
    lappend order [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  return $order
}

# Read the chains as stitching listed them
set listing [open $reports/5_stitch_chains.txt]
set chains {}
foreach line [split [read $listing] \n] {
  if {[llength $line] == 2} {
    dict lappend chains [lindex $line 0] [lindex $line 1]
  }
}
close $listing
if {![dict size $chains]} {
  error "Scan order: no chains in $reports/5_stitch_chains.txt"
}

set report [open $reports/6_cts_scan_order.rpt w]
puts $report [format "%-6s %7s %7s %14s %14s %12s %12s" chain flops nets "before (um)" "after (um)" "first (ps)" "last (ps)"]
set dbu [$block getDbUnitsPerMicron]
set old_nets {}
dict for {k names} $chains {
  set head [$block findNet scan_in_buffered_$k]
  set lockup [$block findInst scan_lockup_$k]
  set start [$block findInst scan_in_buffer_$k]
  if {$head eq "NULL" || $lockup eq "NULL" || $start eq "NULL"} {
    error "Scan order: chain $k has no input buffer, input net or lockup latch"
  }

  # Group the flops by their clock net
  set groups {}
  set before 0
  set from [centre $start]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "Scan order: chain $k lists $name, which is not in the layout"
    }
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    set before [expr {$before + [distance $from [centre $inst]]}]
    set from [centre $inst]
  }
  set arrivals {}
  dict for {net flops} $groups {
    dict set arrivals $net [mean [lmap inst $flops { arrival [sta::db_to_sta_pin [$inst findITerm CLK]] }]]
  }

  # Take the nets from the latest arrival down, the nearest of those in the bin first
  set order {}
  set from [centre $start]
  while {[dict size $groups]} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set chosen ""
    set chosen_distance ""
    dict for {net flops} $groups {
      if {[dict get $arrivals $net] < $latest - $order_bin} {
        continue
      }
      foreach inst $flops {
        set step [distance $from [centre $inst]]
        if {$chosen_distance eq "" || $step < $chosen_distance} {
          set chosen $net
          set chosen_distance $step
        }
      }
    }
    set ordered [nearest_first [dict get $groups $chosen] $from]
    lappend order {*}$ordered
    set from [centre [lindex $ordered end]]
    dict unset groups $chosen
    dict unset arrivals $chosen
  }

  # Keep the flops that must not end a chain away from its end
  foreach pattern $::env(SCAN_END_EXCLUDE) {
    set position [expr {[llength $order] - 1}]
    while {$position > 0 && [string match $pattern [[lindex $order $position] getName]]} {
      set order [lreplace $order $position-1 $position [lindex $order $position] [lindex $order $position-1]]
      incr position -1
    }
  }
  if {[llength $order] != [llength $names]} {
    error "Scan order: chain $k has [llength $order] flops, stitched with [llength $names]"
  }

  # Chain the flops again, each scan input on the previous stage's output
  set previous $head
  set after 0
  set from [centre $start]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    lappend old_nets [[$scan_input getNet] getName]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set after [expr {$after + [distance $from [centre $inst]]}]
    set from [centre $inst]
  }
  set latch_input [$lockup findITerm D]
  lappend old_nets [[$latch_input getNet] getName]
  $latch_input disconnect
  $latch_input connect $previous

  set first [arrival [sta::db_to_sta_pin [[lindex $order 0] findITerm CLK]]]
  set last [arrival [sta::db_to_sta_pin [[lindex $order end] findITerm CLK]]]
  puts $report [format "%-6d %7d %7d %14.1f %14.1f %12.1f %12.1f" $k [llength $order] \
    [llength [lsort -unique [lmap inst $order { [[$inst findITerm CLK] getNet] getName }]]] \
    [expr {double($before) / $dbu}] [expr {double($after) / $dbu}] $first $last]
  puts [format "Scan order: chain %d of %d flops, %.0f um of wire against %.0f, clocks %.1f to %.1f ps" $k \
    [llength $order] [expr {double($after) / $dbu}] [expr {double($before) / $dbu}] $first $last]
}

# Remove the buffers that fed only an old scan input, back to the first
# cell that still drives something else
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set sinks 0
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      } else {
        incr sinks
      }
    }
    if {$sinks || $driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
puts $report "\n$removed buffers removed from the old scan inputs"
close $report
puts "Scan order: $removed buffers removed from the old scan inputs"
