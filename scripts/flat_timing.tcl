# Flat timing across the levels

source scripts/flat_load.tcl
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set failures {}

# Judge setup and hold
foreach side {max min} check {setup hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set violators [llength [find_timing_paths -path_delay $side -slack_max -0.0001 \
    -group_path_count 1000000 -endpoint_path_count 1]]
  puts [format "flat: %-5s worst %9.1f ps, total %11.1f ps, %d failing endpoints" $check $worst $total $violators]
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${check}_${mode}_$corner.rpt
  dict set slack $check $worst
  if {$worst < 0} {
    lappend failures [format "%s %.1f ps at %d endpoints" $check $worst $violators]
  }
}

# Find the paths into the blocks
# One path is kept for each block register, the earliest, since hold is what
# an offset between the levels breaks.
set block_inputs {}
foreach block $blocks {
  foreach pin [get_pins -quiet -filter "direction == input" $block/*] {
    if {![llength [get_property $pin clocks]]} {
      lappend block_inputs $pin
    }
  }
}
set ends [find_timing_paths -through $block_inputs -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
puts "flat: [llength $ends] block registers are fed through [llength $block_inputs] block inputs"

# Pair each launching register with its capturing one
# Both arrivals are the late ones of the rising edge.
set offsets {}
set unpaired 0
foreach end $ends {
  set launch [get_full_name [get_property [get_property $end startpoint] instance]]
  set capture_pin [get_property $end endpoint_clock_pin]
  set capture [get_full_name [get_property $capture_pin instance]]
  if {![dict exists $register_clock $launch] || ![dict exists $register_clock $capture]
      || [level_of $launch] ne $top} {
    incr unpaired
    continue
  }
  set launch_time [get_property [dict get $register_clock $launch] arrival_max_rise]
  set capture_time [get_property $capture_pin arrival_max_rise]
  dict lappend offsets [level_of $capture] [list [expr {$capture_time - $launch_time}] $launch $capture]
}
if {![dict size $offsets]} {
  error "flat: no path joins a register of $top to a register of a block"
}
if {$unpaired} {
  puts "flat: $unpaired paths into the blocks start at a port or end at a clock gate, and are left out"
}

# Judge the offsets of each copy
set limit $::env(FLAT_OFFSET_LIMIT)
set worst_offset 0.0
set far 0
foreach block $blocks {
  if {![dict exists $offsets $block]} {
    lappend failures "no register of $top launches into $block"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $offsets $block]]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  puts [format "flat: %-9s %5d pairs, block registers clocked %+6.1f to %+6.1f ps after their launch" \
    $block [llength $sorted] [lindex $low 0] [lindex $high 0]]
  foreach pair $sorted {
    if {abs([lindex $pair 0]) > $limit} {
      incr far
    }
  }
  foreach pair [list $low $high] {
    if {abs([lindex $pair 0]) > abs($worst_offset)} {
      set worst_offset [lindex $pair 0]
      set worst_pair [lrange $pair 1 2]
    }
  }
}
if {$far} {
  lappend failures [format "%d register pairs clocked over %g ps apart, worst %+.1f ps from %s to %s" \
    $far $limit $worst_offset {*}$worst_pair]
}

# Report the verdict
if {[llength $failures]} {
  puts "flat_timing $mode $corner: FAIL: [join $failures {; }]"
  exit 1
}
puts [format "flat_timing %s %s: PASS: setup %.1f ps, hold %.1f ps, offset between the levels %+.1f ps (at most %g)" \
  $mode $corner [dict get $slack setup] [dict get $slack hold] $worst_offset $limit]
