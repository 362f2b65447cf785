# Scan chain stitching

source flow/common/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]

# Name each chain's two ends, a port or a pin of a hardened block. By
# default chain k runs from scan_in[k] to scan_out[k]. A level whose chains
# pass through its blocks lists its own in SCAN_ENDS_TCL, which sets
# scan_ends to one {from to} pair a chain, each end a dbBTerm or a dbITerm.
if {[info exists ::env(SCAN_ENDS_TCL)] && $::env(SCAN_ENDS_TCL) ne ""} {
  source $::env(SCAN_ENDS_TCL)
} else {
  set scan_ends {}
  set inputs [lsort -dictionary [lmap port [get_ports $::env(SCAN_INPUTS)*] { get_name $port }]]
  for {set k 0} {$k < [llength $inputs]} {incr k} {
    lappend scan_ends [list [$block findBTerm "$::env(SCAN_INPUTS)\[$k\]"] [$block findBTerm "$::env(SCAN_OUTPUTS)\[$k\]"]]
  }
}
set chain_count [llength $scan_ends]
puts "Stitch: $flop_count scan flops in $chain_count chains"

proc is_port {end} {
  string match *dbBTerm* $end
}
proc end_centre {end} {
  set box [expr {[is_port $end] ? [[lindex [$end getBPins] 0] getBBox] : [$end getBBox]}]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Share the flops out as evenly as possible. Every SDFH stage inverts, so a
# chain of odd length hands its end the complement of what entered it. Where
# the total allows, two odd chains swap one flop so that every chain is even
# and passes its data through unchanged.
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend lengths [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count)}]
}
set odd {}
for {set k 0} {$k < $chain_count} {incr k} {
  if {[lindex $lengths $k] % 2} {
    lappend odd $k
  }
}
foreach {giver taker} $odd {
  if {$taker ne ""} {
    lset lengths $giver [expr {[lindex $lengths $giver] - 1}]
    lset lengths $taker [expr {[lindex $lengths $taker] + 1}]
  }
}

# Cut the die into one vertical slab a chain, west to east, with the flops
# shared out by count. A level whose chains end in several places gives its
# own cut as a proc scan_segments in SCAN_ENDS_TCL, which returns one list of
# flops a chain with the lengths asked for.
if {[llength [info procs scan_segments]]} {
  set slabs [scan_segments $flops $lengths]
} else {
  set flops [lsort -integer -index 1 $flops]
  set slabs {}
  set start 0
  foreach length $lengths {
    lappend slabs [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
  }
}

# Order one slab as a serpentine of an even number of upright strips, so
# that the chain starts and ends on the same edge. Of the four ways through,
# keep the one with the shortest wires to the two ends.
proc serpentine {slab strip_width from to} {
  set xs [lmap flop $slab { lindex $flop 1 }]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set strip_count [expr {max(2, 2 * round(($east - $west) / $strip_width / 2.0))}]
  set width [expr {max(1.0, double($east - $west + 1) / $strip_count)}]
  set strips [lrepeat $strip_count {}]
  foreach flop $slab {
    set strip [expr {min($strip_count - 1, int(([lindex $flop 1] - $west) / $width))}]
    lset strips $strip [concat [lindex $strips $strip] [list $flop]]
  }
  set best {}
  foreach eastward {1 0} {
    foreach upward {1 0} {
      set order {}
      set rising $upward
      set sequence [expr {$eastward ? $strips : [lreverse $strips]}]
      foreach strip $sequence {
        set sorted [lsort -integer -index 2 $strip]
        lappend order {*}[expr {$rising ? $sorted : [lreverse $sorted]}]
        set rising [expr {!$rising}]
      }
      set first [lindex $order 0]
      set last [lindex $order end]
      set cost [expr {abs([lindex $first 1] - [lindex $from 0]) + abs([lindex $first 2] - [lindex $from 1]) +
                      abs([lindex $last 1] - [lindex $to 0]) + abs([lindex $last 2] - [lindex $to 1])}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $order]
      }
    }
  }
  return [lindex $best 1]
}

# Make cells and nets for the chain ends
proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}
proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}
proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set strip_width [expr {round($::env(SCAN_STRIP_WIDTH) * $dbu)}]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set buffer_master [$db findMaster $::env(PORT_BUFFER)]
set report [open $reports/5_stitch_chains.rpt w]
set listing [open $reports/5_stitch_chains.txt w]
puts $report [format "%-6s %7s %8s %10s  %-40s %s" chain flops inverts "wire (um)" "first flop" "last flop"]

for {set k 0} {$k < $chain_count} {incr k} {
  lassign [lindex $scan_ends $k] from to
  set chain [serpentine [lindex $slabs $k] $strip_width [end_centre $from] [end_centre $to]]

  # Keep the flops that must not end a chain, such as the first stage of a
  # synchronizer, away from its end
  foreach pattern $::env(SCAN_END_EXCLUDE) {
    set position [expr {[llength $chain] - 1}]
    while {$position > 0 && [string match $pattern [[lindex $chain $position 0] getName]]} {
      set chain [lreplace $chain $position-1 $position [lindex $chain $position] [lindex $chain $position-1]]
      incr position -1
    }
  }

  # Start from a buffer at the input pin, or from the block pin's own net
  lassign [end_centre $from] x y
  if {[is_port $from]} {
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$k"]
    place_near $in_buffer $x $y
    connect $in_buffer A [$from getNet]
    set previous [new_net "scan_in_buffered_$k"]
    connect $in_buffer Y $previous
  } else {
    if {[$from getNet] eq "NULL"} {
      $from connect [new_net "scan_from_block_$k"]
    }
    set previous [$from getNet]
  }

  # Chain the flops, each scan input on the previous stage's QN
  set wire 0
  set last_x $x
  set last_y $y
  foreach flop $chain {
    lassign $flop inst flop_x flop_y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [new_net "[$inst getName]_scan_out"]
    }
    set previous [$output getNet]
    set wire [expr {$wire + abs($flop_x - $last_x) + abs($flop_y - $last_y)}]
    set last_x $flop_x
    set last_y $flop_y
    puts $listing "$k [$inst getName]"
  }

  # End the chain on a latch that opens while the clock is low, clocked with
  # the last flop, so that the registers beyond the end, on another tree,
  # sample it half a cycle later without a hold race
  set last [lindex $chain end 0]
  set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$k"]
  place_near $lockup $last_x $last_y
  connect $lockup D $previous
  connect $lockup CLK [[$last findITerm CLK] getNet]
  set latched [new_net "scan_latched_$k"]
  connect $lockup Q $latched

  # Drive the end from the latch: a block pin directly, an output port
  # through its port buffer
  if {![is_port $to]} {
    $to disconnect
    $to connect $latched
  } else {
    set out_net [$to getNet]
    set driver ""
    foreach pin [$out_net getITerms] {
      if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
        set driver $pin
      }
    }
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq $::env(PORT_BUFFER)} {
      set port_buffer [$driver getInst]
      [$port_buffer findITerm A] disconnect
      connect $port_buffer A $latched
    } else {
      if {$driver ne ""} {
        $driver disconnect
      }
      set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
      lassign [end_centre $to] x y
      place_near $port_buffer $x $y
      connect $port_buffer A $latched
      connect $port_buffer Y $out_net
    }
  }
  lassign [end_centre $to] x y
  set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]

  puts $report [format "%-6d %7d %8s %10.1f  %-40s %s" $k [llength $chain] [expr {[llength $chain] % 2 ? "yes" : "no"}] \
    [expr {double($wire) / $dbu}] [[lindex $chain 0 0] getName] [$last getName]]
  puts [format "Stitch: chain %d of %d flops, %.0f um of wire, ends on %s" $k [llength $chain] [expr {double($wire) / $dbu}] [$last getName]]
}
close $listing

# Remove the ties that held the scan outputs low and now drive nothing.
# Spare ties and the revision's ties stay, open as they are.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[[$pin getMTerm] getSigType] eq "SIGNAL" && $net ne "NULL" &&
        [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      puts "Stitch: removing [$inst getName], which drives nothing"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# Check the chain lengths against each other
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $report [format "\nLengths %d to %d flops, %.1f%% apart" $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
close $report
if {$longest - $shortest > 0.1 * $longest} {
  error "Scan chains differ by more than 10%: $shortest to $longest flops"
}

# Legalize the new cells and join them to the supplies
detailed_placement
check_placement
global_connect

# Repair the slew and load of the new scan nets
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

save_stage 5_stitch
