# Macro scan chain ends

# Chain k runs from scan_in[k] through the top's segment k and a lockup
# latch into chain k % 2 of tile k / 2, and leaves that tile's scan_out for
# scan_out[k]. The tile stitched its own chains, with a lockup latch at
# each exit.
set tile_chains 2
set chain_count [llength [get_ports scan_in*]]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vsma_tile" && [regexp {u_tile_([0-9]+)$} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
if {[dict size $tiles] * $tile_chains != $chain_count} {
  error "[dict size $tiles] tiles of $tile_chains chains each for $chain_count scan inputs"
}

# Remove the buffers that fed a pin and nothing else, back to the port or
# the first cell that is not a buffer
proc remove_feed {pin} {
  set net [$pin getNet]
  $pin disconnect
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set driver [$net getITerms]
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr ::removed_buffers
    odb::dbNet_destroy $net
    set net $input
  }
}

# Free every scan input from the buffers that placement put on its tie to
# the flop's own output, which stitching would leave driving nothing
set removed_buffers 0
foreach flop $flops {
  remove_feed [[lindex $flop 0] findITerm SI]
}

set scan_ends {}
for {set k 0} {$k < $chain_count} {incr k} {
  set tile [dict get $tiles [expr {$k / $tile_chains}]]
  set tile_chain [expr {$k % $tile_chains}]

  # Free the tile's scan input from the scan_in port that the RTL tied it to
  set tile_in [$tile findITerm "scan_in\[$tile_chain\]"]
  remove_feed $tile_in

  # Drive scan_out[k] from the tile's chain through its port buffer, which
  # held the port low from a tie cell until now
  set tile_out [$tile findITerm "scan_out\[$tile_chain\]"]
  set tile_net [$tile_out getNet]
  if {$tile_net eq "NULL"} {
    set tile_net [odb::dbNet_create $block "scan_from_tile_$k"]
    $tile_out connect $tile_net
  }
  set port [$block findBTerm "scan_out\[$k\]"]
  set port_net [$port getNet]
  set port_buffer ""
  foreach pin [$port_net getITerms] {
    if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
      set port_buffer [$pin getInst]
    }
  }
  if {$port_buffer eq "" || [[$port_buffer getMaster] getName] ne $::env(PORT_BUFFER)} {
    error "scan_out\[$k\] has no port buffer"
  }
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $tile_net

  lappend scan_ends [list [$block findBTerm "scan_in\[$k\]"] $tile_in]
}
puts "Stitch: $chain_count chains end in [dict size $tiles] tiles, $removed_buffers buffers removed from the old scan inputs"

# Cut the top's flops into segments by place. Each tile column takes the
# flops of its share of the width, and within a column the upper tile's
# chains take the upper part and the lower tile's the rest, each of these
# split west and east between its two chains.
proc scan_segments {flops lengths} {
  set columns {}
  foreach {index tile} $::tiles {
    set box [$tile getBBox]
    dict lappend columns [$box xMin] $index
  }
  set columns [lsort -integer -stride 2 -index 0 $columns]
  set segments [lrepeat [llength $lengths] {}]
  set flops [lsort -integer -index 1 $flops]
  set start 0
  foreach {x indices} $columns {
    set chains {}
    foreach index [lsort -command {apply {{a b} {
        expr {[[[dict get $::tiles $b] getBBox] yMin] - [[[dict get $::tiles $a] getBBox] yMin]}
      }}} $indices] {
      for {set chain 0} {$chain < $::tile_chains} {incr chain} {
        lappend chains [expr {$index * $::tile_chains + $chain}]
      }
    }
    set column_length 0
    foreach chain $chains {
      incr column_length [lindex $lengths $chain]
    }
    set column [lsort -integer -decreasing -index 2 [lrange $flops $start [expr {$start + $column_length - 1}]]]
    incr start $column_length
    set row_start 0
    for {set row 0} {$row < [llength $chains]} {incr row $::tile_chains} {
      set row_chains [lrange $chains $row [expr {$row + $::tile_chains - 1}]]
      set row_length 0
      foreach chain $row_chains {
        incr row_length [lindex $lengths $chain]
      }
      set part [lsort -integer -index 1 [lrange $column $row_start [expr {$row_start + $row_length - 1}]]]
      incr row_start $row_length
      set part_start 0
      foreach chain $row_chains {
        set length [lindex $lengths $chain]
        lset segments $chain [lrange $part $part_start [expr {$part_start + $length - 1}]]
        incr part_start $length
      }
    }
  }
  return $segments
}
