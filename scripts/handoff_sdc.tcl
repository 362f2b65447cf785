# Hand-off constraints of one mode

# Read the options
proc usage {} {
  puts "usage: tclsh scripts/handoff_sdc.tcl -sdc MODE.sdc -netlist NETLIST.v -top MODULE -output OUT.sdc\
    \[-leave_out FILE ...\]"
  exit 2
}
set options [dict create -leave_out {}]
foreach {key value} $argv {
  if {$key ni {-sdc -netlist -top -output -leave_out}} {
    usage
  }
  if {$key eq "-leave_out"} {
    dict lappend options -leave_out {*}$value
  } else {
    dict set options $key $value
  }
}
foreach key {-sdc -netlist -top -output} {
  if {![dict exists $options $key]} {
    usage
  }
}
set mode_sdc [dict get $options -sdc]
set top [dict get $options -top]
set output [dict get $options -output]
set leave_out [dict get $options -leave_out]

proc fail {message} {
  puts "handoff_sdc: FAIL: $message"
  exit 1
}

# Read the ports of the top module
set channel [open [dict get $options -netlist]]
set netlist [read $channel]
close $channel
set start [string first "module $top (" $netlist]
if {$start < 0} {
  fail "[dict get $options -netlist] has no module $top"
}
set end [string first "endmodule" $netlist $start]
set ports [dict create]
foreach {- direction msb lsb name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} \
    [string range $netlist $start $end]] {
  dict set ports $name [list $direction $msb $lsb]
}
unset netlist
if {![dict size $ports]} {
  fail "module $top declares no ports"
}
puts "handoff_sdc: $top has [dict size $ports] ports and buses"

# Bits of a port or bus, as names
proc port_bits {name} {
  lassign [dict get $::ports $name] direction msb lsb
  if {$msb eq ""} {
    return [list $name]
  }
  set bits {}
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Ports that a pattern names, with whole buses by their own name
proc match_ports {pattern direction} {
  set found {}
  dict for {name info} $::ports {
    if {$direction ne "" && [lindex $info 0] ne $direction} {
      continue
    }
    set bits [port_bits $name]
    set matched [lmap bit $bits { expr {[string match $pattern $bit] ? $bit : [continue]} }]
    if {[string match $pattern $name] || [llength $matched] == [llength $bits]} {
      lappend found $name
    } else {
      lappend found {*}$matched
    }
  }
  return $found
}

# Object queries, each written back as the query that names them
set clocks [dict create]
proc get_ports {args} {
  set direction ""
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -quiet {}
      -filter {
        set filter [lindex $args [incr index]]
        if {![regexp {^\s*direction\s*==\s*(input|output|inout)\s*$} $filter -> direction]} {
          error "get_ports: filter '$filter' is not a port direction"
        }
      }
      default {
        lappend patterns {*}$word
      }
    }
  }
  set names {}
  foreach pattern $patterns {
    set found [match_ports $pattern $direction]
    if {![llength $found]} {
      error "get_ports: '$pattern' matches no port of $::top"
    }
    lappend names {*}$found
  }
  return "\[get_ports [list [lsort -unique $names]]\]"
}
proc get_clocks {args} {
  set names {}
  foreach pattern [concat {*}[lsearch -all -inline -not $args -*]] {
    set found [lsearch -all -inline -glob [dict keys $::clocks] $pattern]
    if {![llength $found]} {
      error "get_clocks: '$pattern' matches no clock"
    }
    lappend names {*}$found
  }
  return "\[get_clocks [list $names]\]"
}
proc all_clocks {} { return {[all_clocks]} }
proc all_inputs {args} { return {[all_inputs]} }
proc all_outputs {args} { return {[all_outputs]} }
proc get_property {object property} {
  if {$property ne "period" || ![regexp {^\[get_clocks \{?([^ \}]+)\}?\]$} $object -> clock]} {
    error "get_property: only a clock's period resolves here, not $property of $object"
  }
  return [dict get $::clocks $clock]
}

# Queries of objects inside the macro stay as written, for the check below
foreach query {get_pins get_cells get_nets get_lib_cells get_lib_pins} {
  proc $query {args} "return \"\\\[$query \[list \$args\]\\\]\""
}

# Budgets against the bare clock, as before the clock tree. After the tree
# the helper names a register's clock pin inside the macro as the reference,
# which the delivery must not hold.
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}
proc mean_clock_arrival {args} {
  return 0.0
}

# Run the SDC commands as records of themselves, each argument already
# substituted, as a number, an option, a name or one of the queries above
set commands {}
set section ""
proc word {value} {
  if {[string match {\[*\]} $value] || [string match -* $value]} {
    return $value
  }
  if {[string is double -strict $value]} {
    return [expr {$value == round($value) && abs($value) < 1e15 ? [expr {round($value)}] : $value}]
  }
  return [list $value]
}
proc record {command args} {
  if {$command eq "create_clock"} {
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    dict set ::clocks $name [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
  }
  if {$::section ne ""} {
    lappend ::commands "" "# $::section"
    set ::section ""
  }
  lappend ::commands [join [concat $command [lmap value $args { word $value }]]]
}
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_input_delay set_output_delay set_load set_driving_cell
  set_input_transition set_case_analysis set_false_path set_multicycle_path set_max_delay set_min_delay
  set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_disable_timing group_path
  set_units current_design
}

# Files that the mode sources are read in place. The sign-off helper gives
# the clock reference above, files left out are named, and any other file
# outside the repository stays a source line, which the check refuses.
proc source_file {path} {
  if {$path eq "/opt/signoff/sdc.tcl"} {
    puts "handoff_sdc: $path replaced by the clock reference before the tree"
    return
  }
  if {$path in $::leave_out} {
    puts "handoff_sdc: left out $path"
    return
  }
  if {[file pathtype $path] ne "relative" || [string match *..* $path] || ![file exists $path]} {
    record source $path
    return
  }
  puts "handoff_sdc: reading $path"
  set ::section $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  sdc eval $text
}

# Run the mode's SDC
interp create sdc
sdc hide source
sdc alias source source_file
foreach command $sdc_commands {
  sdc alias $command record $command
}
foreach command {get_ports get_clocks all_clocks all_inputs all_outputs get_property get_pins get_cells get_nets
    get_lib_cells get_lib_pins at_mean_arrival mean_clock_arrival} {
  sdc alias $command $command
}
if {[catch {source_file $mode_sdc} message]} {
  fail "$mode_sdc does not resolve: $message"
}

# Write the resolved constraints
file mkdir [file dirname $output]
set channel [open $output w]
set mode [regsub {^.*_} [file rootname [file tail $mode_sdc]] {}]
puts $channel "# $top, $mode mode, for integration"
puts $channel "# Written by scripts/handoff_sdc.tcl from $mode_sdc. Port delays count from the clock's"
puts $channel "# edge with ideal clocks, which is where the budgets stand before the clock tree."
puts $channel [join $commands \n]
close $channel
set written [llength [lsearch -all -not -regexp $commands {^(#.*)?$}]]
puts "handoff_sdc: wrote $output ($written commands, clocks [dict keys $clocks])"

# Read the file back and refuse anything left that is not resolved or not
# the macro's own
set channel [open $output]
set lines [split [read $channel] \n]
close $channel
set problems {}
set queries {get_ports get_clocks all_clocks all_inputs all_outputs}
set bits {}
dict for {name info} $ports {
  lappend bits $name {*}[port_bits $name]
}
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  set where "line $number"
  set command [lindex [split [string trim $line]] 0]
  if {$command eq "source"} {
    lappend problems "$where sources a file outside the delivery: $line"
    continue
  }
  if {$command ni $sdc_commands} {
    lappend problems "$where is no SDC command: $line"
  }
  if {[string first "\$" $line] >= 0} {
    lappend problems "$where keeps a variable: $line"
  }
  if {[regexp {\mexpr\M} $line]} {
    lappend problems "$where keeps an expression: $line"
  }
  if {[regexp -- {-reference_pin} $line]} {
    lappend problems "$where names a pin inside the macro: $line"
  }
  foreach {- query names} [regexp -all -inline {\[(\S+)\s*([^\]]*)\]} $line] {
    if {$query ni $queries} {
      lappend problems "$where names an object inside the macro ($query $names)"
      continue
    }
    foreach name [concat {*}$names] {
      if {$query eq "get_ports" && [lsearch -exact $bits $name] < 0} {
        lappend problems "$where names $name, which is no port of $top"
      }
      if {$query eq "get_clocks" && ![dict exists $clocks $name]} {
        lappend problems "$where names clock $name, which this file does not create"
      }
    }
  }
  set rest [regsub -all {\[[^\]]*\]} $line {}]
  foreach value [lrange [split [string trim $rest]] 1 end] {
    if {$value eq "" || [string match -* $value] || [string is double -strict $value]} {
      continue
    }
    set option [lindex [regexp -inline -- "(-\\S+)\\s+[regsub -all {\W} $value {\\&}]" $rest] 1]
    if {[dict exists $clocks $value] || [lsearch -exact $bits $value] >= 0} {
      continue
    }
    if {$command eq "set_driving_cell" && $option in {-lib_cell -pin -library}} {
      continue
    }
    if {$command eq "create_clock" && $option eq "-name"} {
      continue
    }
    lappend problems "$where keeps '$value', which is no number, port or clock"
  }
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "handoff_sdc:   $problem"
  }
  fail "[llength $problems] items remain in $output that are not resolved or not the macro's own"
}
puts "handoff_sdc: PASS: $output holds numbers, SDC commands, and the ports and clocks of $top alone"
