# Tile clocks and load-bus input hold

source flow/vsma/tile_clock_sizes.tcl

# Pad the load-bus inputs whose hold is short on the ECO's wires. The tuning
# above moves the column registers' clock, which is the inputs' reference,
# so the routed result can read worse than the estimate here: by up to
# 19 ps at FF in the layout that first needed the padding, and by up to
# 4.9 ps in release 2.1's, where the inputs left unpadded keep 17.4 ps.
# Each input under INPUT_HOLD_MARGIN gets a delay cell in front of its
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
  # Size the scan-enable and scan-mode trees for slew. Every mode holds
  # both inputs constant, so the timer gives their nets no slew at all,
  # while sign-off reads each net's slew all the same: one BUFx2 in the
  # scan-enable tree gave its loads 335 ps against the 320 ps limit.
  # Free both inputs here, raise the buffer that drives the worst pin one
  # size at a time until every slew is under the limit less the margin,
  # and hold them again.
  set held {}
  foreach mode [lsort -unique [lmap scene [sta::scenes] { lindex [split [$scene name] _] 0 }]] {
    set_mode $mode
    foreach port {scan_en scan_mode} {
      set value [sta::pin_sim_logic_value [lindex [get_pins -of_objects [get_nets $port]] 0]]
      if {$value in {0 1}} {
        dict set held $mode $port $value
        unset_case_analysis [get_ports $port]
      }
    }
  }
  set sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
  set upsized 0
  while {$upsized < 40} {
    with_output_to_variable text {
      report_check_types -max_slew
    }
    if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $text -> pin limit slew slack]} {
      error "no slew line in the limit report"
    }
    if {$slew < $limit * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)} {
      break
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]]
    set master [get_property $driver ref_name]
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_\S+)$} $master -> size suffix] || [lsearch -exact [lrange $sizes 0 end-1] $size] < 0} {
      puts [format "ECO: slew %.1f ps at %s, driven by %s (%s), left as it is" $slew $pin [get_full_name $driver] $master]
      break
    }
    set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]$suffix
    puts [format "ECO: slew %.1f ps at %s, %s from %s to %s" $slew $pin [get_full_name $driver] $master $next]
    replace_cell $driver $next
    incr upsized
  }
  dict for {mode values} $held {
    set_mode $mode
    dict for {port value} $values {
      set_case_analysis $value [get_ports $port]
    }
  }
  puts "ECO: $upsized buffers raised for slew on the test inputs' trees"
  incr tuned $upsized

  # Take out the hold buffers that the routed layout no longer needs. Hold
  # is repaired on the global routes, before the clocks are tuned again on
  # the extracted wires, and release 2.1's layout kept 139 hold buffers with
  # 60 ps or more of hold through them at every corner. Each buffer whose
  # paths keep HOLD_RECOVER_SLACK goes, the one with the most first, and
  # the rest are timed again after each. A buffer that drives a port stays.
  set candidates {}
  foreach cell [get_cells -quiet hold*] {
    set slack [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_min]
    if {$slack >= $::env(HOLD_RECOVER_SLACK)} {
      lappend candidates [list $slack $cell]
    }
  }
  set recovered 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set cell [lindex $candidate 1]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set net [[sta::sta_to_db_pin $output] getNet]
    if {[llength [$net getBTerms]] || [get_property $output slack_min] < $::env(HOLD_RECOVER_SLACK)} {
      continue
    }
    remove_delay $cell
    incr recovered
  }
  puts [format "ECO: %d of %d hold buffers with %s ps of hold or more taken out" $recovered [llength $candidates] \
    $::env(HOLD_RECOVER_SLACK)]
  incr tuned $recovered
}
