# Tile clocks and load-bus input hold

source flow/vsma/tile_clock_sizes.tcl

# Pad the load-bus inputs whose hold is short on the ECO's wires. The tuning
# above moves the column registers' clock, which is the inputs' reference,
# and at 800 ps the routed result read up to 12 ps worse than the estimate
# here, below zero at FF. Each such input gets a delay cell in front of its
# first-stage register.
if {$tune_stage eq "8_eco"} {
  set pins {}
  set by_name {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_load_port.west_* [$inst getName]]} {
      set pin [sta::db_to_sta_pin [$inst findITerm D]]
      lappend pins $pin
      dict set by_name [string range [get_full_name $pin] 0 end-2] $pin
    }
  }
  if {![llength $pins]} {
    error "no load-port first-stage registers found"
  }

  # Take each input's worst hold slack over the fast scenes
  set fast [lsearch -all -inline [lmap scene [sta::scenes] { $scene name }] *_FF]
  with_output_to_variable text {
    report_checks -scenes $fast -path_delay min -to $pins -group_path_count [llength $pins] \
      -endpoint_path_count 1 -format end
  }
  set short {}
  set estimates {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(u_load_port\.west_\S+)/D\s+(?:\(\S+\)\s+)?\S+\s+\S+\s+(-?[0-9.]+)} $line -> register slack]} {
      if {![dict exists $estimates $register] || $slack < [dict get $estimates $register]} {
        dict set estimates $register $slack
      }
      if {$slack < $::env(INPUT_HOLD_MARGIN) && [dict exists $by_name $register] && [lsearch -exact $short $register] < 0} {
        lappend short $register
      }
    }
  }

  # List each input's estimate, for comparison with the routed result
  dict for {register slack} $estimates {
    puts [format "ECO input hold estimate: %s %.1f ps%s" $register $slack \
      [expr {[lsearch -exact $short $register] >= 0 ? ", padded" : ""}]]
  }

  # Pad them
  set padded 0
  foreach register $short {
    set name input_hold_[incr padded]
    insert_buffer -buffer_cell $::env(INPUT_HOLD_CELL) -load_pins [dict get $by_name $register] -buffer_name $name -net_name $name
  }
  puts [format "ECO: %d of %d load-bus inputs padded for hold under %s ps at FF" $padded [llength $pins] \
    $::env(INPUT_HOLD_MARGIN)]
  incr tuned $padded
}
