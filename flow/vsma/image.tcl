# Placed macro picture

# Read the kit, the macros and the layout as DEF, since the router's own
# database does not open in this tool
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw the cells, macros and pins without the power grid, and without the
# signal wires where they would hide the cells of a routed layout
set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(IMAGE_SIGNALS)] && !$::env(IMAGE_SIGNALS)} {
  lappend hidden -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
file mkdir [file dirname $::env(IMAGE_FILE)]
save_image -resolution 0.25 {*}$hidden $::env(IMAGE_FILE)
puts "Image: $::env(IMAGE_FILE) from $::env(IMAGE_DEF)"

# Route globally and draw the congestion map beside it, unless only the
# picture is asked for
if {[info exists ::env(IMAGE_CONGESTION)] && !$::env(IMAGE_CONGESTION)} {
  exit
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion
set congestion [file rootname $::env(IMAGE_FILE)]_congestion.png
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list "Heat Maps/Routing Congestion" true] $congestion
puts "Image: $congestion"
