# Load-bus timing across a row of macros

set corner $::env(ROW_CORNER)
set cell $::env(ROW_CELL)
set copies $::env(ROW_COPIES)
set build $::env(ROW_BUILD)
puts "row_timing: $copies copies of $cell at $corner from $::env(ROW_LIBERTY)"

proc fail {message} {
  puts "row_timing: FAIL: $message"
  exit 1
}

# Take the clock period, uncertainty and derates of the functional mode from
# its hand-off constraints, which hold numbers alone
set channel [open $::env(ROW_SDC)]
set sdc [read $channel]
close $channel
if {![regexp -line {^create_clock -name core_clk -period (\S+) } $sdc -> period]} {
  fail "$::env(ROW_SDC) creates no core_clk with a period"
}
if {![regexp -line {^set_clock_uncertainty -setup (\S+) } $sdc -> setup_uncertainty]
    || ![regexp -line {^set_clock_uncertainty -hold (\S+) } $sdc -> hold_uncertainty]} {
  fail "$::env(ROW_SDC) sets no setup and hold uncertainty"
}
set derates [regexp -all -inline -line {^set_timing_derate -(early|late) -cell_delay (\S+)$} $sdc]
if {[llength $derates] != 6} {
  fail "$::env(ROW_SDC) sets no early and late cell derates"
}
puts "row_timing: core_clk $period ps, uncertainty $setup_uncertainty ps setup and $hold_uncertainty ps hold,\
  cell derates [join [lmap {- side value} $derates { list $side $value }] {, }]"

# Read the model's clock insertion at an ideal clock slew, which the chip
# balances the row against
set channel [open $::env(ROW_LIBERTY)]
set model [read $channel]
close $channel
set start [string first {pin("core_clk")} $model]
set end [string first "\n    pin(" $model [expr {$start + 1}]]
set insertion {}
foreach side {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([-0-9.]+)} $side]
  if {$start < 0 || ![regexp $pattern [string range $model $start $end] -> value]} {
    fail "$::env(ROW_LIBERTY) gives no $side clock insertion for core_clk"
  }
  lappend insertion $value
}
unset model
puts [format "row_timing: core_clk insertion in the model %.1f to %.1f ps, limit %g ps" {*}$insertion \
  $::env(ROW_INSERTION_LIMIT)]
if {[lindex $insertion 1] > $::env(ROW_INSERTION_LIMIT)} {
  fail "the model's core_clk insertion is over the $::env(ROW_INSERTION_LIMIT) ps that the chip balances for"
}

# Find the load-bus buses and their widths in the model
read_liberty $::env(ROW_LIBERTY)
set buses [dict create]
foreach pin [get_lib_pins $cell/ld_in_*] {
  set name [get_name $pin]
  if {[regexp {^ld_in_(\w+)\[(\d+)\]$} $name -> bus bit]} {
    if {![dict exists $buses $bus] || [dict get $buses $bus] <= $bit} {
      dict set buses $bus [expr {$bit + 1}]
    }
  } elseif {[regexp {^ld_in_(\w+)$} $name -> bus]} {
    dict set buses $bus 0
  }
}
if {![dict size $buses]} {
  fail "$cell has no ld_in_* pins in $::env(ROW_LIBERTY)"
}
set bits [tcl::mathop::+ {*}[dict values [dict map {bus width} $buses { expr {max($width, 1)} }]]]
puts "row_timing: load bus of $bits bits: [join [dict keys $buses] {, }]"

# Write the row: every copy's ld_out_* on the next copy's ld_in_*, and every
# core_clk pin on the chip's clock
file mkdir $build
set netlist $build/row_$corner.v
set channel [open $netlist w]
puts $channel "module ${cell}_row (clk);"
puts $channel "  input clk;"
for {set edge 1} {$edge < $copies} {incr edge} {
  dict for {bus width} $buses {
    puts $channel "  wire [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]ld_${edge}_$bus;"
  }
}
for {set copy 0} {$copy < $copies} {incr copy} {
  set connections [list ".core_clk(clk)"]
  dict for {bus width} $buses {
    if {$copy > 0} {
      lappend connections ".ld_in_$bus\(ld_${copy}_$bus\)"
    }
    if {$copy < $copies - 1} {
      lappend connections ".ld_out_$bus\(ld_[expr {$copy + 1}]_$bus\)"
    }
  }
  puts $channel "  $cell u_$copy ([join $connections {, }]);"
}
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design ${cell}_row

# Time the row on a propagated clock, so that the model's arcs count from
# each copy's clock pin. The chip balances the row, so every pin sees the
# chip's clock at the same moment. With an ideal clock the tool takes the
# copies' own insertion out of the arcs, at its late value for the launch and
# its early value for the capture, which reads setup better by their spread.
create_clock -name core_clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
foreach {- side value} $derates {
  set_timing_derate -$side -cell_delay $value
}

# Report the worst setup and hold path into each copy's west pins
set failures 0
for {set copy 1} {$copy < $copies} {incr copy} {
  set label "abutment [expr {$copy - 1}]-$copy"
  set ends [get_pins u_$copy/ld_in_*]
  set line "row_timing: $corner $label:"
  foreach {side name} {max setup min hold} {
    set paths [find_timing_paths -to $ends -path_delay $side -group_path_count $bits -endpoint_path_count 1 \
      -sort_by_slack]
    set timed [llength [lsort -unique [lmap path $paths { get_full_name [get_property $path endpoint] }]]]
    if {$timed != $bits} {
      fail "$label: $name is timed at $timed of $bits pins of u_$copy"
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    append line [format " %s slack %+.1f ps (%s to %s)," $name $slack $start $end]
    if {$slack < 0} {
      incr failures
    }
  }
  puts [string trimright $line ,]
}

# Show the worst setup path of the first abutment
report_checks -to [get_pins u_1/ld_in_*] -path_delay max -format full_clock_expanded -digits 1
if {$failures} {
  fail "$failures slacks across the abutments at $corner are negative"
}
puts "row_timing: PASS at $corner"
