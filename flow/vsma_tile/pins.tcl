# Tile pins

# A level that keeps a released tile's pins, as the 1.25 GHz grade does,
# takes each pin's layer and box from that tile's table, since the pin
# placer orders each group by its own netlist
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set channel [open $::env(PIN_TABLE)]
  set placed 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^# units ([0-9]+)} $line -> units] && $units != [$block getDbUnitsPerMicron]} {
      error "$::env(PIN_TABLE) is in $units units a micron, the layout in [$block getDbUnitsPerMicron]"
    }
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    lassign $line name layer x1 y1 x2 y2 status
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      error "$::env(PIN_TABLE) names $name, which is no port of [$block getName]"
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $pin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    incr placed
  }
  close $channel
  if {$placed != [llength [$block getBTerms]]} {
    error "$::env(PIN_TABLE) places $placed pins of [llength [$block getBTerms]]"
  }
  puts "Pins: $placed placed from $::env(PIN_TABLE)"
  return
}

# Group the pins from west to east. All signal pins sit on the south edge,
# which faces the band in R0 (the lower tile row is mirrored MX). Each lane
# reads its own weights and every activation, so the activations sit at the
# centre with the weights of half the lanes on either side. Scales, controls
# and outputs follow to the east.
set lanes [expr {[llength [get_ports in_wgt_scale]] / 4}]
set west_bits [expr {$lanes / 2 * [llength [get_ports in_act]]}]
set west_weights {}
set east_weights {}
foreach port [get_ports in_wgt] {
  regexp {\[([0-9]+)\]$} [get_name $port] -> bit
  if {$bit < $west_bits} {
    lappend west_weights $port
  } else {
    lappend east_weights $port
  }
}
set groups [list \
  $west_weights \
  [get_ports {in_act in_act_scale}] \
  $east_weights \
  [get_ports {in_wgt_scale in_chs}] \
  [get_ports {in_valid in_first in_last rst_n scan_en scan_in}] \
  [get_ports {out_valid out_data scan_out}]]

# Share the edge out by pin count. Each group counts a few pins more than it
# has, because the strap clearances below can take most of a small group's
# share.
set die [ord::get_die_area]
set edge_start [expr {[lindex $die 0] + $::env(PIN_CORNER_KEEPOUT)}]
set edge_end [expr {[lindex $die 2] - $::env(PIN_CORNER_KEEPOUT)}]
set group_extra 8
set pin_count [tcl::mathop::+ {*}[lmap group $groups { expr {[llength $group] + $group_extra} }]]
set start $edge_start
foreach group $groups {
  set end [expr {$start + ($edge_end - $edge_start) * ([llength $group] + $group_extra) / $pin_count}]
  set names [lmap port $group { get_name $port }]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $start $end]
  set start $end
}

# Close the edge where the M5 straps of both supplies reach it. VSS runs
# down to the bottom rail, and the via stacks from that rail fill M3 and M4
# under the strap, so no pin of either layer may stand there.
set reach [expr {$::env(M5_STRAP_WIDTH) / 2 + $::env(PIN_STRAP_CLEARANCE)}]
set closed {}
for {set strap $::env(M5_STRAP_OFFSET)} {$strap < [lindex $die 2]} {set strap [expr {$strap + $::env(STRAP_PITCH)}]} {
  foreach centre [list $strap [expr {$strap + $::env(M5_STRAP_WIDTH) + $::env(M5_STRAP_SPACING)}]] {
    lappend closed [list [expr {$centre - $reach}] [expr {$centre + $reach}]]
  }
}

# Put the clock at the centre of the edge, or beside a strap that covers it
set clock_x [expr {([lindex $die 0] + [lindex $die 2]) / 2}]
foreach stretch $closed {
  lassign $stretch begin end
  if {$clock_x > $begin && $clock_x < $end} {
    set clock_x [expr {$clock_x - $begin < $end - $clock_x ? $begin : $end}]
  }
}
place_pin -pin_name core_clk -layer $::env(CLOCK_PIN_LAYER) -location [list $clock_x [lindex $die 1]] \
  -pin_size $::env(CLOCK_PIN_SIZE) -force_to_die_boundary

# Place the rest in their groups
set exclusions {}
foreach stretch $closed {
  lappend exclusions -exclude [format "bottom:%.3f-%.3f" {*}$stretch]
}
place_pins -ver_layers $::env(PIN_LAYERS) -corner_avoidance $::env(PIN_CORNER_KEEPOUT) {*}$exclusions
