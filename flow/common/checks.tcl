# Layout checks

source flow/common/load.tcl
set failures {}

# Check that every endpoint is timed
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks > $reports/check_setup.rpt
set file [open $reports/check_setup.rpt]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
  lappend failures "constraints leave gaps (see $reports/check_setup.rpt)"
}

# Check that every cell and macro is legally placed
if {[catch {check_placement -verbose -report_file_name $reports/check_placement.rpt} message]} {
  lappend failures "placement: $message"
}

# Check that every supply pin is on a supply net of its kind
set unpowered {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin [$inst getITerms] {
    set kind [[$pin getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unpowered "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
if {[llength $unpowered]} {
  lappend failures "[llength $unpowered] supply pins on no supply net, such as [lrange $unpowered 0 4]"
}

# Check that the grid reaches every cell
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/check_power_$net.rpt} message]} {
    lappend failures "$net grid: $message"
  }
}

# Fail on any finding
if {[llength $failures]} {
  puts "Checks failed:\n  [join $failures "\n  "]"
  exit 1
}
puts "Checks passed: constraints, placement and power grid of $design"
