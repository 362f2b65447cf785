# Macro clock tree taps

# The arrivals below are the late ones at SS, the worst over the scenes. The
# SRAMs, the tiles and the register trees carry core_clk alone, and the
# input of the clock mux that these taps balance carries axi_clk alone.
set block [ord::get_db_block]
set tap_buffer BUFx4_ASAP7_75t_L
set stage_limit 24
set tap_delay 60
source flow/vsma/tile_clocks.tcl

# Delay a clock pin with buffers in front of it until the pin measured
# arrives within half a stage of the target, and keep them out of later
# repair
proc pad_clock_pin {pin measured target name} {
  set added {}
  set step 0.0
  while {[llength $added] < $::stage_limit} {
    estimate_parasitics -placement
    set gap [expr {$target - [arrival $measured]}]
    if {$gap < $step / 2} {
      break
    }
    set before [arrival $measured]
    lappend added [insert_buffer -buffer_cell $::tap_buffer -load_pins $pin -buffer_name $name -net_name $name]
    estimate_parasitics -placement
    set step [expr {[arrival $measured] - $before}]
  }
  foreach buffer $added {
    set_dont_touch $buffer
  }
  return [llength $added]
}

# Hang a macro's clock pin, or the pin of the clock gate in front of it, on
# the register tree so that the macro's pin (measured) arrives at the
# target. The walk starts from a pin on the tree near the macro, and takes
# the deepest net on the way to the clock's port that is early enough for a
# buffer in front of the pin. The delay from the tap to the measured pin is
# then read on the joined wires and the tap chosen again for it, and buffers
# are added until the pin arrives on time. Only the nets above the last
# clock gate qualify, since a gated branch stops.
proc deepest_tap {path target lead} {
  set tap ""
  for {set level [expr {[llength $path] - 1}]} {$level >= 0} {incr level -1} {
    lassign [lindex $path $level] net buffer driver_arrival
    if {!$buffer} {
      break
    }
    if {$driver_arrival < $target - $lead || $tap eq ""} {
      set tap $net
    }
  }
  return $tap
}

proc hang_clock_pin {inst pin_name measured_inst measured_name start target lead} {
  set path {}
  set pin $start
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      lappend path [list $net 1 -1e9]
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend path [list $net [get_property [get_lib_cells -of_objects $cell] is_buffer] [arrival $driver]]
    set pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"]
    if {![llength $pin]} {
      set pin [get_pins -quiet -of_objects $cell -filter "direction == input"]
    }
    if {[llength $pin] != 1} {
      break
    }
  }
  set tap [deepest_tap $path $target $lead]

  # Join the pin to the tap through its own buffer
  set iterm [$inst findITerm $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [sta::sta_to_db_net $tap]
  set clock_pin [sta::db_to_sta_pin $iterm]
  set measured [sta::db_to_sta_pin [$measured_inst findITerm $measured_name]]
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -load_pins $clock_pin -buffer_name macro_clock \
    -net_name macro_clock]
  set buffer_input [get_pins -of_objects $buffer -filter "direction == input"]

  # Choose the tap again for the delay that the buffer, the gate and their
  # wires give, then pad the pin
  estimate_parasitics -placement
  set delay [expr {[arrival $measured] - [arrival $buffer_input]}]
  set better [deepest_tap $path $target $delay]
  if {$better ne $tap} {
    set input_term [sta::sta_to_db_pin $buffer_input]
    $input_term disconnect
    $input_term connect [sta::sta_to_db_net $better]
  }
  set added [expr {1 + [pad_clock_pin $buffer_input $measured $target macro_clock_delay]}]
  set_dont_touch $buffer
  return $added
}

# Register clock pins by their distance from an instance, the nearest first
proc nearest_registers {inst registers} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach pin $registers {
    set register_box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    lappend ranked [list [expr {abs([$register_box xMin] - $x) + abs([$register_box yMin] - $y)}] $pin]
  }
  lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }
}

# Bring the band's branches that launch into the tiles to clock together, so
# that a tile's launching registers sit close around one arrival. The SRAMs
# are hung after this, on the arrivals of their registers as they end up.
estimate_parasitics -placement
balance_gates $reports/6_cts_gate_clocks.rpt "estimate_parasitics -placement"

set report [open $reports/6_cts_macro_clocks.rpt w]
puts $report [format "%-40s %9s %10s %10s %10s %7s" macro registers "reg (ps)" "pin (ps)" "offset" buffers]

# Hang each SRAM ahead of the registers that drive and sample it
dict for {name hung} $macro_clocks {
  set inst [$block findInst $name]
  lassign $hung hung_name hung_pin
  set sta_name [get_full_name [sta::db_inst_to_sta $inst]]
  set registers [macro_registers $sta_name * 1]
  set register_arrival [mean [lmap pin $registers { arrival $pin }]]
  set target [sram_target $register_arrival]
  set added [hang_clock_pin [$block findInst $hung_name] $hung_pin $inst clk \
    [lindex [nearest_registers $inst $registers] 0] $target $tap_delay]
  set pin_arrival [arrival [sta::db_to_sta_pin [$inst findITerm clk]]]
  puts $report [format "%-40s %9d %10.1f %10.1f %10.1f %7d" $sta_name [llength $registers] $register_arrival \
    $pin_arrival [expr {$pin_arrival - $register_arrival}] $added]
  puts [format "Clock: %s %.1f ps ahead of its %d registers, %d buffers" $sta_name \
    [expr {$register_arrival - $pin_arrival}] [llength $registers] $added]
}

# Bring each tile's input registers, a clock tree path behind its pin, to
# clock with the middle of the band registers that launch into them. The
# builder already allows for the tile's tree, so the pin is only tuned where
# it stands. The routing stage sizes the pin's buffers again on global
# routes.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vsma_tile"} {
    continue
  }
  set name [$inst getName]
  set registers [macro_registers $name in_* 0]
  set register_arrival [middle [lmap pin $registers { arrival $pin }]]
  set clock_pin [sta::db_to_sta_pin [$inst findITerm core_clk]]
  set before [expr {[tile_registers $clock_pin] - $register_arrival}]

  # Give the pin a buffer of its own, unless the builder did
  set net [get_nets -of_objects $clock_pin]
  set driver_pin [get_pins -of_objects $net -filter "direction == output"]
  set added 0
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 1 ||
      ![get_property [get_lib_cells -of_objects [get_cells -of_objects $driver_pin]] is_buffer]} {
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -load_pins $clock_pin -buffer_name tile_clock \
      -net_name tile_clock]
    set driver_pin [get_pins -of_objects $buffer -filter "direction == output"]
    incr added
  }
  set driver [get_cells -of_objects $driver_pin]
  estimate_parasitics -placement

  # Size that buffer for the arrival nearest the target. If that stays off
  # by more than TILE_CLOCK_TOLERANCE, put one more buffer in front of it and
  # size both. Sizes change no wire, so the estimate stands.
  set best [best_sizes [list $driver] $clock_pin $register_arrival tile_registers]
  if {[lindex $best 0] > $::env(TILE_CLOCK_TOLERANCE) && [tile_registers $clock_pin] < $register_arrival} {
    set pad [insert_buffer -buffer_cell $::tap_buffer -load_pins [get_pins -of_objects $driver -filter "direction == input"] \
      -buffer_name tile_clock_delay -net_name tile_clock_delay]
    estimate_parasitics -placement
    set best [best_sizes [list $pad $driver] $clock_pin $register_arrival tile_registers]
    set_dont_touch $pad
    incr added
  }
  set_dont_touch $driver
  set pin_arrival [arrival $clock_pin]
  set offset [expr {[tile_registers $clock_pin] - $register_arrival}]
  puts $report [format "%-40s %9d %10.1f %10.1f %10.1f %7d" $name [llength $registers] $register_arrival \
    $pin_arrival $offset $added]
  puts [format "Clock: %s registers %+.1f ps from the %d registers that launch into it, %+.1f before, %d buffers" \
    $name $offset [llength $registers] $before $added]

  # Clock the lockup latches that enter the tile from one of the nearby
  # registers among those, the one nearest the middle of their arrivals, in place of
  # the last flop of their chain, so that they too clock with the tile's
  # registers
  foreach pin [get_pins $name/scan_in*] {
    set latch [lindex [get_cells -quiet -of_objects [get_fanin -to $pin -startpoints_only]] 0]
    if {![llength $latch] || ![string match DLL* [get_property $latch ref_name]]} {
      continue
    }
    set nearby [lrange [nearest_registers [sta::sta_to_db_inst $latch] $registers] 0 $::env(LOCKUP_CLOCK_CHOICES)]
    set chosen [lindex [lsort -real -index 0 [lmap register $nearby {
      list [expr {abs([arrival $register] - $register_arrival)}] $register
    }]] 0 1]
    set latch_clock [sta::sta_to_db_pin [get_pins -of_objects $latch -filter "is_clock"]]
    $latch_clock disconnect
    $latch_clock connect [sta::sta_to_db_net [get_nets -of_objects $chosen]]
  }
}
close $report

# Delay axi_clk into the clock mux until it arrives with core_clk at the
# mux's test input, which the tree builder balanced with the core_clk
# registers. Both clocks then share the mux and the tree behind it, so the
# control registers clock with the core in either mode.
set mux [get_cells -filter "ref_name =~ AO22*" u_control_clock_mux.*]
set core_input [get_pins [get_full_name $mux]/A1]
set axi_input [get_pins [get_full_name $mux]/B1]
set added [pad_clock_pin $axi_input $axi_input [arrival $core_input] axi_clock_delay]
puts [format "Clock: axi_clk at the mux %.1f ps, core_clk %.1f ps, %d buffers" \
  [arrival $axi_input] [arrival $core_input] $added]

# Order the scan chains on the tree
source flow/vsma/scan_order.tcl

# Drive the outputs from their pins
source flow/vsma/port_outputs.tcl
