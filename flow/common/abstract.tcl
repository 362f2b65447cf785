# Placed abstract

# Write the constraints as one file without the port drivers. The timing
# model would otherwise count the clock port's driving cell into every arc,
# and the top would read the block's hold about 25 ps better than flat timing.
set corner $::env(CORNER)
set folder $::env(DESIGN_BUILD)/abstract
file mkdir $folder
proc inline_sdc {file} {
  set text {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> piece]} {
      append text [inline_sdc $piece]
    } elseif {![regexp {^\s*set_driving_cell} $line]} {
      append text $line \n
    }
  }
  close $channel
  return $text
}
set model_sdc $folder/model_$corner.sdc
set channel [open $model_sdc w]
puts -nonewline $channel [inline_sdc $::env(SDC)]
close $channel
set ::env(SDC) $model_sdc

# Load the placed level at this corner alone
source flow/common/load.tcl
estimate_parasitics -placement

# Write the views
write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
