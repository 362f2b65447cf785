# Band width

# Measure the SRAMs
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set large [[ord::get_db] findMaster fakeram_256x128]
set small [[ord::get_db] findMaster fakeram7_256x32]
set large_width [expr {[$large getWidth] / $dbu}]
set large_height [expr {[$large getHeight] / $dbu}]
set small_width [expr {[$small getWidth] / $dbu}]
set small_height [expr {[$small getHeight] / $dbu}]
if {2 * $small_height > $large_height} {
  error "two scale SRAMs ($small_height um each) do not stack within a data SRAM ($large_height um)"
}

# Add up the band from west to east: A0|A1, W0|W1, W2|(WS over AS) and
# A2|A3, each pair around its logic column, between the two load-port columns
set logic_column $::env(LOGIC_COLUMN)
set pair_widths [list \
  [expr {2 * $large_width + $logic_column}] \
  [expr {2 * $large_width + $logic_column}] \
  [expr {$large_width + $logic_column + $small_width}] \
  [expr {2 * $large_width + $logic_column}]]
set band_width [expr {2 * $::env(PORT_COLUMN) + [tcl::mathop::+ {*}$pair_widths] + 3 * $::env(PAIR_SPACE)}]
puts [format "Outline: SRAM pairs %s um wide, band %.2f um wide" \
  [join [lmap width $pair_widths { format %.2f $width }] " + "] $band_width]
