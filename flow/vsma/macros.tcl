# Macro placement

# Find the tiles and SRAMs by their cells
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    vsma_tile {
      lappend tiles $inst
    }
    fakeram_256x128 -
    fakeram7_256x32 {
      lappend srams $inst
    }
  }
}
if {[llength $tiles] != 8 || [llength $srams] != 9} {
  error "expected 8 tiles and 9 SRAMs, found [llength $tiles] and [llength $srams]"
}

proc find_sram {role} {
  set found [lsearch -all -inline -regexp [lmap inst $::srams { $inst getName }] "(^|\[./\])${role}(\[./\]|$)"]
  if {[llength $found] != 1} {
    error "SRAM $role matches [llength $found] instances"
  }
  return [$::block findInst [lindex $found 0]]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macros: %-40s %-4s at (%8.3f, %8.3f) to (%8.3f, %8.3f)" [$inst getName] $orientation \
    [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

# Place tile c of the upper row (R0, pins south) and tile c + 4 below it
# (MX, pins north), so that both face the band
foreach inst $tiles {
  if {![regexp {u_tile_([0-9]+)$} [$inst getName] -> index]} {
    error "tile [$inst getName] has no index"
  }
  set x [expr {$edge_margin + ($index % 4) * ($tile_width + $channel)}]
  if {$index < 4} {
    place_fixed $inst $x $band_top R0
  } else {
    place_fixed $inst $x 0 MX
  }
}

# Centre the SRAMs in the band, on a multiple of 2.16 um, which puts the
# rows (0.27) and the SRAMs' M4 pins (0.048) on their grids
set grid 2.16
set sram_bottom [expr {$grid * floor(($band_bottom + $band_top - $large_height) / 2 / $grid)}]
set sram_top [expr {$sram_bottom + $large_height}]

# Place each pair from west to east: the west macro turned MY, with its pins
# east, and the east macros R0, pins west, stacked from the top down. Stacked
# macros keep one grid step apart, since a pin at the corner of one cannot be
# reached against the other. Any
# width left over goes to the two load-port columns. Each edge is on the
# site grid, so that the rows are cut cleanly.
set pairs {
  {u_act_mem_0 u_act_mem_1}
  {u_wgt_mem_0 u_wgt_mem_1}
  {u_wgt_mem_2 {u_wgt_scale_mem u_act_scale_mem}}
  {u_act_mem_2 u_act_mem_3}
}
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]
set x [expr {$::env(PORT_COLUMN) + ($macro_width - $band_width) / 2}]
foreach pair $pairs {
  set x [expr {$site * round($x / $site)}]
  lassign $pair west east
  set inst [find_sram $west]
  place_fixed $inst $x $sram_bottom MY
  set x [expr {$site * round(($x + [[$inst getMaster] getWidth] / $dbu + $logic_column) / $site)}]
  set y $sram_top
  set east_width 0
  foreach role $east {
    set inst [find_sram $role]
    set y [expr {$y - [[$inst getMaster] getHeight] / $dbu}]
    place_fixed $inst $x $y R0
    set east_width [expr {max($east_width, [[$inst getMaster] getWidth] / $dbu)}]
    set y [expr {$y - $grid}]
  }
  set x [expr {$x + $east_width + $::env(PAIR_SPACE)}]
}
