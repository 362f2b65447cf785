# Macro floorplan

source flow/common/load.tcl
set block [ord::get_db_block]

# Derive the band width from the SRAM pairs
source flow/vsma/outline.tcl

# Fit four tiles, three channels and the two edge margins to the band. A
# channel is a whole number of tile steps and at least the planned width, so
# the macro may come out a little wider than the band needs.
set tile [[ord::get_db] findMaster vsma_tile]
set tile_width [expr {[$tile getWidth] / $dbu}]
set tile_height [expr {[$tile getHeight] / $dbu}]
set step $::env(TILE_STEP)
if {abs($tile_width / $step - round($tile_width / $step)) > 1e-6} {
  error "the tile is $tile_width um wide, not a multiple of $step um, so its pins would miss the top's tracks"
}
set edge_margin $::env(EDGE_MARGIN)
set channel [expr {max($::env(TILE_CHANNEL), ($band_width - 4 * $tile_width - 2 * $edge_margin) / 3)}]
set channel [expr {$step * ceil($channel / $step - 1e-6)}]
if {$channel > $::env(TILE_CHANNEL_MAX)} {
  set needed [expr {$step * ceil(($band_width - 3 * $::env(TILE_CHANNEL) - 2 * $edge_margin) / 4 / $step - 1e-6)}]
  error [format "tiles of %.3f um need %.3f um channels to span the band, more than %g; the tile must be %.3f um wide" \
    $tile_width $channel $::env(TILE_CHANNEL_MAX) $needed]
}
set macro_width [expr {4 * $tile_width + 3 * $channel + 2 * $edge_margin}]

# Make the height 1.2 times the width, rounded to an even number of rows
set row_pair 0.54
set macro_height [expr {$row_pair * round($::env(MACRO_ASPECT) * $macro_width / $row_pair)}]
set band_bottom $tile_height
set band_top [expr {$macro_height - $tile_height}]
set band_height [expr {$band_top - $band_bottom}]
if {$band_height < $large_height + 2 * $::env(SRAM_HALO)} {
  error [format "the band is %.2f um high, too little for the %.0f um SRAMs" $band_height $large_height]
}
puts [format "Outline: macro %.3f x %.3f um, tiles %.3f x %.3f um with %.3f um channels, band %.3f um high" \
  $macro_width $macro_height $tile_width $tile_height $channel $band_height]

# Make the rows and tracks
initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $macro_width $macro_height] \
  -core_area [list 0 0 $macro_width $macro_height]
source $::env(TRACKS_TCL)
set_layer_range

# Keep the rows of the band alone, so that the top's cells stay between the
# tile rows. The rows stop short of the tiles' pin edges by the keep-out,
# which the power grid leaves free too, so that the router reaches every
# tile pin on its own layer.
set keepout $::env(TILE_PIN_KEEPOUT)
set band_bottom_dbu [expr {round(($band_bottom + $keepout) * $dbu)}]
set band_top_dbu [expr {round(($band_top - $keepout) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_bottom_dbu || [$box yMax] > $band_top_dbu} {
    odb::dbRow_destroy $row
  }
}

# Cut the rows back from the west and east edges, and keep every routing
# layer but the load-bus pins' out of the strips there. Abutted copies then
# meet only at the load-bus pins and the M8 straps.
set edge_keepout [expr {round($::env(EDGE_KEEPOUT) * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set edge_sites [expr {int(ceil(double($edge_keepout) / $site_width))}]
foreach row [$block getRows] {
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {[lindex $origin 0] + $edge_sites * $site_width}] [lindex $origin 1] \
    $orient HORIZONTAL [expr {$sites - 2 * $edge_sites}] $site_width
}
set die_width [expr {round($macro_width * $dbu)}]
set die_height [expr {round($macro_height * $dbu)}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getName] eq $::env(LOAD_PIN_LAYER)} {
    continue
  }
  if {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    continue
  }
  odb::dbObstruction_create $block $layer 0 0 $edge_keepout $die_height
  odb::dbObstruction_create $block $layer [expr {$die_width - $edge_keepout}] 0 $die_width $die_height
}

# Place the tiles and the SRAMs
source flow/vsma/macros.tcl

# Cut the rows around the macros, drop the short pieces left in the channels,
# and place taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO) -row_min_width $::env(ROW_MIN_WIDTH)

# Place the pins
source flow/vsma/pins.tcl

save_stage 1_floorplan
