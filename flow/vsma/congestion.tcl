# Band congestion

source flow/common/load.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Route the placed layout globally, keeping nothing but the report
global_route -congestion_report_file $reports/4_place_congestion.rpt -allow_congestion -verbose

# Report the band's utilization, since every row of the macro lies in the band
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY] / $dbu / $dbu}]
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }
}
puts [format "Band: %d cells, %.0f um2 in %.0f um2 of rows, %.1f%% utilization" \
  $cells $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
