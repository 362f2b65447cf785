# Tile clock buffer sizes

# Size each tile's clock buffers again on the wires at hand, global routes
# or extracted ones, after the delays in front of the band's clock gates, so
# that its input registers clock with the middle of the
# band registers that launch into them. The buffers are the pin's own and
# the one that the tree step may have put in front of it. The stage names
# itself in tune_stage, and tuned counts the tiles changed.
source flow/vsma/tile_clocks.tcl
set tuned 0

# Bring the band's branches together first, and the SRAMs' clocks after
# their registers, on the same wires
set estimate [expr {$tune_stage eq "7_global_route" ? "estimate_parasitics -global_routing" : ""}]
incr tuned [balance_gates $reports/${tune_stage}_gate_clocks.rpt $estimate]
incr tuned [tune_macro_clocks $reports/${tune_stage}_macro_clocks.rpt $estimate]

set report [open $reports/${tune_stage}_tile_clocks.rpt w]
puts $report [format "%-12s %9s %12s %12s %s" tile registers "before (ps)" "after (ps)" buffers]
set tiles [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "vsma_tile" ? $inst : [continue]}
}]
foreach inst $tiles {
  set name [$inst getName]
  set registers [macro_registers $name in_* 0]
  set register_arrival [middle [lmap pin $registers { arrival $pin }]]
  set clock_pin [sta::db_to_sta_pin [$inst findITerm core_clk]]
  set offset_before [expr {[tile_registers $clock_pin] - $register_arrival}]

  # Find the buffers
  set buffers {}
  set load $clock_pin
  while {[llength $buffers] < 2} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]]
    if {![get_property [get_lib_cells -of_objects $driver] is_buffer]
        || ([llength $buffers] && ![string match tile_clock_delay* [get_name $driver]])} {
      break
    }
    lappend buffers $driver
    set load [get_pins -of_objects $driver -filter "direction == input"]
  }

  if {[held $offset_before $::env(TILE_CLOCK_TOLERANCE)]} {
    puts $report [format "%-12s %9d %+12.1f %+12.1f %s" $name [llength $registers] $offset_before $offset_before held]
    continue
  }

  # Size them. Where the tile still clocks early by more than the
  # tolerance, put one more buffer in front and size it with the pin's own.
  foreach buffer $buffers {
    unset_dont_touch $buffer
  }
  set best [best_sizes $buffers $clock_pin $register_arrival tile_registers]
  if {[lindex $best 0] > $::env(TILE_CLOCK_TOLERANCE) && [tile_registers $clock_pin] < $register_arrival} {
    set first [lindex $buffers end]
    set pad [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins -of_objects $first -filter "direction == input"] \
      -buffer_name tile_clock_delay -net_name tile_clock_delay]
    if {$tune_stage eq "7_global_route"} {
      estimate_parasitics -global_routing
    }
    lappend buffers $pad
    set best [best_sizes [list $pad [lindex $buffers 0]] $clock_pin $register_arrival tile_registers]
  }

  # In the ECO, take out the pin's own buffer where the tile still clocks
  # late by more than the tolerance behind a delay, and let the delay drive
  # the pin. The fastest sizes of both left a tile 12.7 ps late.
  set late [expr {[tile_registers $clock_pin] - $register_arrival}]
  if {$tune_stage eq "8_eco" && [llength $buffers] == 2 && $late > $::env(TILE_CLOCK_TOLERANCE)} {
    set pad [lindex $buffers 1]
    set gain [expr {[arrival $clock_pin] - [arrival [get_pins -of_objects $pad -filter "direction == output"]]}]
    if {abs($late - $gain) < $late} {
      remove_delay [lindex $buffers 0]
      set buffers [list $pad]
      set best [best_sizes $buffers $clock_pin $register_arrival tile_registers]
      puts [format "Tile clocks: %s pin buffer taken out, the delay in front drives the pin" $name]
    }
  }
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
  set offset_after [expr {[tile_registers $clock_pin] - $register_arrival}]
  if {abs($offset_after - $offset_before) > 0.05} {
    incr tuned
  }
  puts $report [format "%-12s %9d %+12.1f %+12.1f %s" $name [llength $registers] $offset_before $offset_after [lindex $best 1]]
  puts [format "Tile clocks: %s registers %+.1f ps from the %d registers that launch into it, %+.1f before" \
    $name $offset_after [llength $registers] $offset_before]
}
close $report
