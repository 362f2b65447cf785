# Output port drivers

# Drive each output from a buffer of its own beside its pin, or at the
# band's edge under a pin of the north or south edge, and keep later repair
# off the buffer and the net to the pin. A timing model states an output's delay against
# the load outside, so a long wire inside, behind the last buffer, would go
# unseen by the chip.
set rows [$block getRows]
set band_south [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
set band_north [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]]
set die [$block getDieArea]
set moved 0
foreach port [get_ports -filter "direction == output" *] {
  set net [get_nets -of_objects $port]
  set driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver_pin] || [llength [get_pins -of_objects $net -filter "direction == input"]] > 0 ||
      ![get_property [get_lib_cells -of_objects [get_cells -of_objects $driver_pin]] is_buffer]} {
    set buffer [insert_buffer -buffer_cell $::env(PORT_OUTPUT_BUFFER) -net [get_name $net] -buffer_name port_output \
      -net_name port_output]
    set net [get_nets -of_objects $port]
    set driver_pin [get_pins -of_objects $net -filter "direction == output"]
  }
  set driver [get_cells -of_objects $driver_pin]
  replace_cell $driver [lindex [get_lib_cells */$::env(PORT_OUTPUT_BUFFER)] 0]
  set pin_box [[lindex [[sta::sta_to_db_port $port] getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xMin], [$die xMin]), [$die xMax] - 1000)}]
  set y [expr {min(max([$pin_box yMin], $band_south), $band_north - 270)}]
  set inst [sta::sta_to_db_inst $driver]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set_dont_touch $net
  set_dont_touch $driver
  incr moved
}
puts "Ports: $moved outputs driven from buffers at their pins"
