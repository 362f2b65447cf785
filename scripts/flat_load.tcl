# Flat timing session

set_thread_count $::env(FLAT_THREADS)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
puts "flat: $top, mode $mode, corner $corner"

# Check every input
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
  $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_BLOCK_SPEF) $::env(FLAT_SDC)]
foreach file $inputs {
  if {![file readable $file]} {
    error "flat: $file is missing"
  }
}

# Read the corner's cells and macros
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# Link the top with every block copy
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BLOCK_NETLIST)
link_design -hier $top
set blocks $::env(FLAT_BLOCK_INSTANCES)
foreach block $blocks {
  if {![llength [get_cells -quiet $block]]} {
    error "flat: $top has no instance $block"
  }
}
puts "flat: linked $top with [llength $blocks] block copies, [llength [get_cells -hier *]] cells"

# Read each level's parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach block $blocks {
  read_spef -path $block $::env(FLAT_BLOCK_SPEF)
}

# Read the mode's constraints
# The tree counts as built, so that the port budgets take their reference
# register as they do at sign-off.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts "flat: read $::env(FLAT_SDC)"

# Check that every loaded net has parasitics
# The report lists drivers. A tie cell, which has no input, never switches
# and needs none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {![regexp {^\S+/\S+$} $name] || ![llength [get_pins -quiet $name]]} {
    continue
  }
  set driver [get_property [get_pins $name] instance]
  if {![llength [get_pins -quiet -of_objects $driver -filter "direction == input"]]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "flat: [llength $unannotated] loaded nets have no parasitics, such as [lrange $unannotated 0 4]"
}

# Collect the register clock pins
# Macros such as the SRAMs are left out, and so are clock gates, whose
# output carries a clock.
set register_clock {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $output clocks]]} {
      set gate 1
    }
  }
  if {!$gate} {
    dict set register_clock [get_full_name $cell] $pin
  }
}
puts "flat: [dict size $register_clock] registers"

# Name the level of a cell
proc level_of {cell_name} {
  foreach block $::blocks {
    if {[string first "$block/" $cell_name] == 0} {
      return $block
    }
  }
  return $::top
}
