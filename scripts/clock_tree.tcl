# Clock insertion, skew and slew across the levels

# Note each slew limit on clock paths as the SDC sets it
# An entry holds the limit and the clocks that it names, none for all.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -regexp $args {^-}]
    set clocks {}
    foreach object [lrange $words 1 end] {
      foreach clock [get_clocks -quiet $object] {
        lappend clocks [get_name $clock]
      }
    }
    lappend ::clock_slew_limits [list [lindex $words 0] $clocks]
  }
  sdc_set_max_transition {*}$args
}

source scripts/flat_load.tcl
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set failures {}
set figures {}

# List every register's clock arrival
# Each is the late arrival of the rising edge, from the clock's edge at its
# pin, through the top's tree and the block's own.
set listing [open $reports/clock_arrivals_${mode}_$corner.txt w]
set domains {}
dict for {cell pin} $register_clock {
  set arrival [get_property $pin arrival_max_rise]
  foreach clock [get_property $pin clocks] {
    dict set domains [get_name $clock] [level_of $cell] $cell $arrival
    puts $listing [format "%s %s %.1f" [get_name $clock] [get_full_name $pin] $arrival]
  }
}
close $listing

# Judge insertion and skew of each clock
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $domains $name]} {
    lappend failures "$name reaches no register"
    continue
  }
  set all {}
  foreach level [concat $top $blocks] {
    if {![dict exists $domains $name $level]} {
      continue
    }
    set times [dict values [dict get $domains $name $level]]
    lappend all {*}$times
    puts [format "clock: %-8s %-9s %6d registers, %6.1f to %6.1f ps" $name $level [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  puts [format "clock: %-8s insertion %.1f ps (at most %g), skew %.1f ps (at most %g), %d registers" \
    $name $insertion $insertion_limit $skew $skew_limit [llength $all]]
  lappend figures [format "%s insertion %.1f ps, skew %.1f ps" $name $insertion $skew]
  if {$insertion > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps, over %g" $name $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps, over %g" $name $skew $skew_limit]
  }
}

# Judge the slew at every pin of the clock network
# Buffers, gates, muxes and register clock pins all carry a clock.
if {![llength $clock_slew_limits]} {
  puts "clock: the SDC sets no slew limit on clock paths, so clock slew is not judged"
} else {
  set network 0
  set over {}
  set worst 0.0
  foreach pin [get_pins -hierarchical *] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      continue
    }
    incr network
    set slew [get_property $pin slew_max]
    set limit ""
    foreach clock $clocks {
      foreach entry $clock_slew_limits {
        lassign $entry value names
        if {(![llength $names] || [get_name $clock] in $names) && ($limit eq "" || $value < $limit)} {
          set limit $value
        }
      }
    }
    if {$limit eq ""} {
      continue
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      lappend over [list $slew $limit [get_full_name $pin]]
    }
  }
  puts [format "clock: %d clock network pins, worst slew %.1f ps, %d over their limit" \
    $network $worst [llength $over]]
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "clock:   %s %.1f ps, limit %g" [lindex $entry 2] {*}[lrange $entry 0 1]]
  }
  lappend figures [format "clock slew %.1f ps" $worst]
  if {[llength $over]} {
    lappend failures "[llength $over] clock network pins over their slew limit"
  }
}

# Report the verdict
if {[llength $failures]} {
  puts "clock_tree $mode $corner: FAIL: [join $failures {; }]"
  exit 1
}
puts "clock_tree $mode $corner: PASS: [join $figures {; }]"
