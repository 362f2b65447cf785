# Macro power grid

# Fence the two load-port stages into the band's west and east columns, the
# first beside the ld_in_* pins and the second beside the ld_out_* pins. The
# second stage also feeds the SRAM write registers across the band, and the
# placer would otherwise draw it towards them, away from its output budget.
# The fences are made here because the scan swap replaces every flop and so
# would drop the flops from a group made with the floorplan.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set sram_west {}
set sram_east {}
set band_bottom {}
set band_top {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 -
    fakeram7_256x32 {
      lappend sram_west [$box xMin]
      lappend sram_east [$box xMax]
    }
    vsma_tile {
      if {[$inst getOrient] eq "MX"} {
        lappend band_bottom [$box yMax]
      } else {
        lappend band_top [$box yMin]
      }
    }
  }
}
set band_bottom [expr {[tcl::mathfunc::max {*}$band_bottom] + $halo}]
set band_top [expr {[tcl::mathfunc::min {*}$band_top] - $halo}]
set die [$block getDieArea]
set fences [list \
  west_port u_load_port.west_* [$die xMin] [expr {[tcl::mathfunc::min {*}$sram_west] - $halo}] \
  east_port u_load_port.ld_out_* [expr {[tcl::mathfunc::max {*}$sram_east] + $halo}] [$die xMax]]
foreach {name pattern west east} $fences {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $west $band_bottom $east $band_top
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "Fences: %d cells of %s in %s, x %.3f to %.3f um" $members $pattern $name \
    [expr {double($west) / $dbu}] [expr {double($east) / $dbu}]]
}

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails along the band rows, M5 straps across the band and the SRAMs, and
# M8 and M9 over the whole macro, with the macro's pins on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(BAND_STRAP_PITCH) -offset 1.5
add_pdn_stripe -grid top -layer M8 -width $::env(TOP_STRAP_WIDTH) -spacing $::env(TOP_STRAP_SPACING) \
  -pitch $::env(M8_STRAP_PITCH) -offset 2.0

# Space the M9 pairs evenly over the width, so that their pitch runs on
# unchanged across abutted copies
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set m9_pitch [expr {$die_width / round($die_width / $::env(TOP_STRAP_PITCH))}]
set m9_offset [expr {($m9_pitch - 2 * $::env(TOP_STRAP_WIDTH) - $::env(TOP_STRAP_SPACING)) / 2}]
add_pdn_stripe -grid top -layer M9 -width $::env(TOP_STRAP_WIDTH) -spacing $::env(TOP_STRAP_SPACING) \
  -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Space the V6 cuts of the M5 to M8 stacks by 78 nm, and the V8 cuts by
# 114 nm, since pdngen's own arrays break the cut spacing rules there. Keep
# each stack to four rows of cuts, because its M6 and M7 pads take the
# height of the stack and M6 may be at most 0.64 um wide across its
# direction.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Cross each SRAM with M5 straps at a closer pitch than the band's, joined
# to its M4 rails and up to M8, since an SRAM draws several milliwatts
# through its own small area
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(SRAM_STRAP_PITCH) -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

# Join each tile's M6 pins through M7 straps to M8. The band's own straps
# keep clear of the tiles by the pin keep-out.
define_pdn_grid -name tiles -macro -cells vsma_tile -voltage_domains CORE -halo $::env(TILE_PIN_KEEPOUT)
add_pdn_stripe -grid tiles -layer M7 -width $::env(TILE_STRAP_WIDTH) -spacing $::env(TILE_STRAP_SPACING) \
  -pitch $::env(TILE_STRAP_PITCH) -offset $::env(TILE_STRAP_OFFSET)
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}
