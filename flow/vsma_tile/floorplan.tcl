# Tile floorplan

source flow/common/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist, with every DFFHQN counted as the SDFH that replaces it.
# The tile is sized for its final cells, which layout grows by LAYOUT_GROWTH
# with port, clock-tree and hold buffers.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN} [$master getName] SDFH twin]} {
    set master [[ord::get_db] findMaster $twin]
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set tile_area [expr {$cell_area * $::env(LAYOUT_GROWTH) / $::env(CORE_UTILIZATION)}]
puts [format "Floorplan: %d cells, %d flops, %.1f um2 after the scan swap, tile %.1f um2" \
  [llength [$block getInsts]] $flops $cell_area $tile_area]

# Solve for the macro width W. Four tiles, three channels c and an edge
# margin e at each end span W, and the macro is k W tall with a band of
# height b between the two tile rows:
#   A = (W - 3c - 2e) / 4 * (k W - b) / 2
#   k W^2 - (b + (3c + 2e) k) W + (3c + 2e) b - 8 A = 0
set c $::env(TILE_CHANNEL)
set e $::env(EDGE_MARGIN)
set k $::env(MACRO_ASPECT)
set b $::env(BAND_HEIGHT)
set linear [expr {$b + (3 * $c + 2 * $e) * $k}]
set constant [expr {(3 * $c + 2 * $e) * $b - 8 * $tile_area}]
set macro_width [expr {($linear + sqrt($linear * $linear - 4 * $k * $constant)) / (2 * $k)}]

# The band's SRAM row sets a lower bound on the width
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
source flow/vsma/outline.tcl
set macro_width [expr {max($macro_width, $band_width)}]

# Snap the channel and the tile width to 1.728 um, a common multiple of the
# site (0.054) and of the M3, M5 and M7 pitches (0.036, 0.048, 0.064), so that
# tiles placed on that step keep their pins on the top's tracks. Round the
# heights to even numbers of rows, so that a mirrored copy has the same rails
# at its edges. Of the tile widths next to the solution, take the one that
# gives the smallest macro with a band of at least BAND_HEIGHT, each with
# the narrowest channel that lets the SRAM row fit.
set step $::env(TILE_STEP)
set row_pair 0.54
set least_channel [expr {$step * ceil($c / $step - 1e-6)}]
set solution [expr {($macro_width - 3 * $least_channel - 2 * $e) / 4 / $step}]
set best {}
for {set steps [expr {int(floor($solution)) - 2}]} {$steps <= int(ceil($solution)) + 1} {incr steps} {
  set candidate [expr {$step * $steps}]
  set channel [expr {$step * ceil(max($c, ($band_width - 4 * $candidate - 2 * $e) / 3) / $step - 1e-6)}]
  set outer [expr {4 * $candidate + 3 * $channel + 2 * $e}]
  set outer_height [expr {$row_pair * round($k * $outer / $row_pair)}]
  set tile_height [expr {$row_pair * round($tile_area / $candidate / $row_pair)}]
  set band [expr {$outer_height - 2 * $tile_height}]
  set fits [expr {$channel <= $::env(TILE_CHANNEL_MAX) && $band >= $b}]
  puts [format "Floorplan: tile %.3f x %.3f um, channels %.3f um, macro %.3f x %.3f um (%.0f um2), band %.2f um%s" \
    $candidate $tile_height $channel $outer $outer_height [expr {$outer * $outer_height}] $band \
    [expr {$fits ? "" : ", refused"}]]
  if {$fits && ($best eq "" || $outer * $outer_height < [lindex $best 0])} {
    set best [list [expr {$outer * $outer_height}] $candidate $tile_height]
  }
}
if {$best eq ""} {
  error "no tile width near [format %.3f [expr {$solution * $step}]] um gives a band of $b um"
}
lassign $best - width height

# A level that keeps a released outline, as the 1.25 GHz grade keeps
# release 1.3's, takes it whatever its own cells give
if {[info exists ::env(TILE_OUTLINE)] && $::env(TILE_OUTLINE) ne ""} {
  lassign $::env(TILE_OUTLINE) width height
}
puts [format "Floorplan: tile %.3f x %.3f um, %.1f%% utilization" $width $height \
  [expr {100 * $cell_area / $width / $height}]]

# Make the rows and tracks
initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $::env(TRACKS_TCL)
set_layer_range

# Place taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# Place the pins
source flow/vsma_tile/pins.tcl

save_stage 1_floorplan
