# Macro pins

# Place the load bus on the west and east edges within the band, ld_out_*
# at exactly the offsets and layer of ld_in_*, so that abutted copies chain.
# The bits are spread evenly over the band on the layer's tracks.
set load_layer [[ord::get_db_tech] findLayer $::env(LOAD_PIN_LAYER)]
lassign [[$block findTrackGrid $load_layer] getGridPatternY 0] load_track - load_pitch
set load_track [expr {$load_track / $dbu}]
set load_pitch [expr {$load_pitch / $dbu}]
set load_inputs {}
foreach bus {valid id addr data} {
  lappend load_inputs {*}[lsort -dictionary [lmap port [get_ports ld_in_$bus*] { get_name $port }]]
}
set margin $::env(LOAD_PIN_MARGIN)
set spacing [expr {$load_pitch * floor(($band_height - 2 * $margin) / ([llength $load_inputs] - 1) / $load_pitch)}]
set first [expr {($band_bottom + $band_top - $spacing * ([llength $load_inputs] - 1)) / 2}]
set first [expr {$load_track + $load_pitch * round(($first - $load_track) / $load_pitch)}]
set y $first
foreach input $load_inputs {
  set output [regsub {^ld_in_} $input ld_out_]
  place_pin -pin_name $input -layer $::env(LOAD_PIN_LAYER) -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $output -layer $::env(LOAD_PIN_LAYER) -location [list $macro_width $y] -force_to_die_boundary
  set y [expr {$y + $spacing}]
}
puts [format "Pins: %d load-bus bits a side on %s, %.3f um apart from y = %.3f to %.3f" \
  [llength $load_inputs] $::env(LOAD_PIN_LAYER) $spacing $first [expr {$y - $spacing}]]

# Find the tile straps on the edge layer, which the north and south pins
# must stay clear of by two tracks, since they cross the tile rows on that
# layer and a wide strap needs more than the usual spacing. The power grid
# puts the first VDD strap's centre at the offset.
set edge_layer [[ord::get_db_tech] findLayer $::env(EDGE_PIN_LAYER)]
lassign [[$block findTrackGrid $edge_layer] getGridPatternX 0] edge_track - edge_pitch
set edge_track [expr {$edge_track / $dbu}]
set edge_pitch [expr {$edge_pitch / $dbu}]
set clearance [expr {2 * $edge_pitch}]
set strap_width $::env(TILE_STRAP_WIDTH)
set strap_span [expr {2 * $strap_width + $::env(TILE_STRAP_SPACING)}]
set straps {}
for {set column 0} {$column < 4} {incr column} {
  set tile_x [expr {$edge_margin + $column * ($tile_width + $channel)}]

  # Keep the pins half a micron off the tiles' corners too, where the
  # router's last step down from the pin can meet a tile's obstruction
  foreach corner [list $tile_x [expr {$tile_x + $tile_width}]] {
    lappend straps [list [expr {$corner - 0.5}] [expr {$corner + 0.5}]]
  }
  for {set x [expr {$tile_x + $::env(TILE_STRAP_OFFSET)}]} {$x < $tile_x + $tile_width} \
    {set x [expr {$x + $::env(TILE_STRAP_PITCH)}]} {
    set west [expr {$x - $strap_width / 2}]
    lappend straps [list [expr {$west - $clearance}] [expr {$west + $strap_span + $clearance}]]
  }
}

# Take tracks from the centre outwards, west (-1) or east (+1), every few
# tracks and clear of the straps, starting a given number of tracks out
set centre_track [expr {round(($macro_width / 2 - $edge_track) / $edge_pitch)}]
proc side_tracks {direction count start} {
  set tracks {}
  set track [expr {$::centre_track + $direction * $start}]
  while {[llength $tracks] < $count} {
    set x [expr {$::edge_track + $track * $::edge_pitch}]
    if {$x < 0 || $x > $::macro_width} {
      error "the edge has room for only [llength $tracks] of $count pins"
    }
    set clear 1
    foreach strap $::straps {
      if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
        set clear 0
      }
    }
    if {$clear} {
      lappend tracks $x
    }
    incr track [expr {$direction * $::env(EDGE_PIN_TRACKS)}]
  }
  return $tracks
}

proc place_side {ports direction start y} {
  foreach port $ports x [side_tracks $direction [llength $ports] $start] {
    place_pin -pin_name $port -layer $::env(EDGE_PIN_LAYER) -location [list $x $y] -force_to_die_boundary
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}

# Place the result stream and the channel-scale credit on the north edge,
# over the upper tile row
set result_data [port_names res_data*]
set north_west [concat [port_names {res_valid res_last res_ready chs_credit}] [lrange $result_data 0 31]]
set north_east [lrange $result_data 32 end]
place_side $north_west -1 0 $macro_height
place_side $north_east 1 $::env(EDGE_PIN_TRACKS) $macro_height

# Place core_clk at the centre of the south edge, and the clock and reset of
# the control interface with its AXI ports to the west of it, the scan and
# strap ports to the east
set clock_x [lindex [side_tracks 1 1 0] 0]
place_pin -pin_name core_clk -layer $::env(EDGE_PIN_LAYER) -location [list $clock_x 0] -force_to_die_boundary
set south_west [port_names {axi_clk axi_rst_n core_rst_n s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}]
set south_east [port_names {scan_en scan_mode macro_id* scan_in* scan_out*}]
set clock_space [expr {2 * $::env(EDGE_PIN_TRACKS)}]
place_side $south_west -1 $clock_space 0
place_side $south_east 1 $clock_space 0

# Check that every signal port has a pin
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && ![llength [$term getBPins]]} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] ports have no pin, such as [lrange $unplaced 0 4]"
}
puts [format "Pins: %d north and %d south on %s, %d tracks apart, core_clk at x = %.3f" \
  [expr {[llength $north_west] + [llength $north_east]}] [expr {[llength $south_west] + [llength $south_east] + 1}] \
  $::env(EDGE_PIN_LAYER) $::env(EDGE_PIN_TRACKS) $clock_x]
