# Spare cells

# Each cluster holds one cell of each kind in one row, inputs on a tie-low
# cell of its own and outputs open, so that a metal change can use any of
# them. The clusters sit on a grid over the placeable area and are fixed
# before global placement, which then places the logic around them.
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_db [ord::get_db]

proc spare_master {name} {
  set master [$::spare_db findMaster $name]
  if {$master eq "NULL"} {
    error "Spares: no cell $name in the libraries"
  }
  return $master
}

# Cluster contents, as kind and cell
set spare_kinds {}
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] kind cell
  lappend spare_kinds $kind [spare_master $cell]
}
set spare_tie_low [spare_master $::env(SPARE_TIE_LOW)]
set spare_tie_high [spare_master $::env(SPARE_TIE_HIGH)]

# Clock nets of the spare flops
proc spare_clock_net {driver} {
  lassign [split $driver /] inst_name pin_name
  if {$pin_name eq ""} {
    set net [$::spare_block findNet $inst_name]
  } else {
    set inst [$::spare_block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "Spares: no clock driver $inst_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
  }
  if {$net eq "NULL"} {
    error "Spares: no clock net at $driver"
  }
  return $net
}
set spare_clock [spare_clock_net $::env(SPARE_CLOCK)]
set spare_region_clock ""
set spare_region {}
if {[info exists ::env(SPARE_REGION)] && $::env(SPARE_REGION) ne ""} {
  set spare_region [lmap value $::env(SPARE_REGION) {expr {round($value * $spare_dbu)}}]
  set spare_region_clock [spare_clock_net $::env(SPARE_REGION_CLOCK)]
  set spare_region_master [spare_master $::env(SPARE_REGION_FLOP)]
}

# Occupied spans of each row, from the fixed cells and macros, kept up to
# date as the clusters are placed
set spare_rows [$spare_block getRows]
set placed_boxes {}
foreach inst [$spare_block getInsts] {
  if {[$inst isPlaced]} {
    set ibox [$inst getBBox]
    lappend placed_boxes [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
  }
}
foreach blockage [$spare_block getBlockages] {
  set bbox [$blockage getBBox]
  lappend placed_boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}
set row_span_cache [dict create]
proc row_spans {row} {
  if {[dict exists $::row_span_cache $row]} {
    return [dict get $::row_span_cache $row]
  }
  set box [$row getBBox]
  set spans {}
  foreach ibox $::placed_boxes {
    lassign $ibox x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} {
      continue
    }
    lappend spans [list $x0 $x1]
  }
  dict set ::row_span_cache $row $spans
  return $spans
}

# Nearest free place in a row for a span of the given width, keeping a site
# clear on each side, or an empty list
proc free_place {row width target_x} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set spans [row_spans $row]
  set best {}
  set best_distance 0
  set sites [expr {([$box xMax] - $origin - $width) / $site}]
  set centre [expr {round(double($target_x - $width / 2 - $origin) / $site)}]
  for {set step 0} {$step <= $sites} {incr step} {
    foreach k [list [expr {$centre - $step}] [expr {$centre + $step}]] {
      if {$k < 1 || $k > $sites - 1} {
        continue
      }
      set x0 [expr {$origin + $k * $site}]
      set x1 [expr {$x0 + $width}]
      set clear 1
      foreach span $spans {
        if {[lindex $span 0] < $x1 + $site && [lindex $span 1] > $x0 - $site} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $x0
      }
    }
  }
  return {}
}

# Place a list of masters side by side, the nearest free row first
proc place_cluster {target_x target_y width limit} {
  set candidates {}
  foreach row $::spare_rows {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend candidates [list [expr {abs($row_y - $target_y)}] $row]
  }
  set best {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate dy row
    if {$best ne "" && $dy >= [lindex $best 0]} {
      break
    }
    set x [free_place $row $width $target_x]
    if {$x eq ""} {
      continue
    }
    set distance [expr {hypot($x + $width / 2 - $target_x, $dy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row $x]
    }
  }
  if {$best eq "" || [lindex $best 0] > $limit} {
    return {}
  }
  return [lrange $best 1 2]
}

# Create one cell of a cluster at its place
proc spare_cell {name master row x} {
  set inst [odb::dbInst_create $::spare_block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

# Join every input of a cell to a net, but the clock
proc tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$mterm getName] eq "CLK"} {
      continue
    }
    $iterm connect $net
  }
}

# Grid over the placeable area
set area [$spare_block getCoreArea]
lassign [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] area_x0 area_y0 area_x1 area_y1
if {[info exists ::env(SPARE_AREA)] && $::env(SPARE_AREA) ne ""} {
  lassign [lmap value $::env(SPARE_AREA) {expr {round($value * $spare_dbu)}}] area_x0 area_y0 area_x1 area_y1
}
lassign $::env(SPARE_GRID) columns rows
set pitch_x [expr {double($area_x1 - $area_x0) / $columns}]
set pitch_y [expr {double($area_y1 - $area_y0) / $rows}]
set limit [expr {min($pitch_x, $pitch_y) / 2}]
if {[info exists ::env(SPARE_SNAP)] && $::env(SPARE_SNAP) ne ""} {
  set limit [expr {$::env(SPARE_SNAP) * $spare_dbu}]
}

set report [open $reports/spares.rpt w]
puts $report [format "%-8s %9s %9s %9s %9s %5s %s" cluster target_x target_y x y flops clock]
set cluster 0
set dropped 0
set counts [dict create]
set area_total 0
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set target_x [expr {round($area_x0 + ($i + 0.5) * $pitch_x)}]
    set target_y [expr {round($area_y0 + ($j + 0.5) * $pitch_y)}]

    # Add the region's flop inside the region
    set cells $spare_kinds
    set in_region 0
    if {[llength $spare_region]} {
      lassign $spare_region rx0 ry0 rx1 ry1
      if {$target_x >= $rx0 && $target_x <= $rx1 && $target_y >= $ry0 && $target_y <= $ry1} {
        set in_region 1
        lappend cells dff_region $spare_region_master
      }
    }
    lappend cells tie_lo $spare_tie_low tie_hi $spare_tie_high
    set width 0
    foreach {kind master} $cells {
      incr width [$master getWidth]
    }

    set place [place_cluster $target_x $target_y $width $limit]
    if {$place eq ""} {
      incr dropped
      continue
    }
    lassign $place row x
    dict lappend row_span_cache $row [list $x [expr {$x + $width}]]
    set low [odb::dbNet_create $spare_block spare_${cluster}_low]
    $low setSigType SIGNAL
    set flops 0
    foreach {kind master} $cells {
      set inst [spare_cell spare_${cluster}_$kind $master $row $x]
      incr x [$master getWidth]
      dict incr counts [$master getName]
      set area_total [expr {$area_total + [$master getWidth] * [$master getHeight]}]
      if {$kind eq "tie_lo"} {
        [$inst findITerm L] connect $low
        $inst setDoNotTouch 1
        continue
      }
      if {$kind eq "tie_hi"} {
        $inst setDoNotTouch 1
        continue
      }
      tie_inputs $inst $low

      # Leave the flops free, since the tree builder refuses a kept sink
      if {[$master isSequential]} {
        set clock [expr {$kind eq "dff_region" ? $spare_region_clock : $spare_clock}]
        [$inst findITerm CLK] connect $clock
        incr flops
      } else {
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1
    puts $report [format "%-8d %9.2f %9.2f %9.2f %9.2f %5d %s" $cluster [expr {double($target_x) / $spare_dbu}] \
      [expr {double($target_y) / $spare_dbu}] [expr {double([lindex $place 1]) / $spare_dbu}] \
      [expr {double([[$row getBBox] yMin]) / $spare_dbu}] $flops [expr {$in_region ? "region" : "main"}]]
    incr cluster
  }
}
puts $report ""
dict for {name count} $counts {
  puts $report [format "%-28s %5d" $name $count]
}
puts $report [format "clusters %d, grid points left out %d, spare area %.2f um2" $cluster $dropped \
  [expr {double($area_total) / $spare_dbu / $spare_dbu}]]
close $report
puts [format "Spares: %d clusters on a %d x %d grid, %d points left out, %.2f um2" $cluster $columns $rows $dropped \
  [expr {double($area_total) / $spare_dbu / $spare_dbu}]]
if {$cluster == 0} {
  error "Spares: no cluster found a place"
}

# Revision ties side by side at their point, each tie-high beside its
# tie-low
if {[info exists ::env(REVISION_TIES)] && $::env(REVISION_TIES) ne ""} {
  set ties [lsort -dictionary [lmap inst [$spare_block getInsts] {
    expr {[string match $::env(REVISION_TIES) [$inst getName]] ? $inst : [continue]}
  }]]
  set ties [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $ties]
  if {[llength $ties] != 8} {
    error "Spares: [llength $ties] revision ties match $::env(REVISION_TIES), not 8"
  }
  set width 0
  foreach inst $ties {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [lmap value $::env(REVISION_TIE_POINT) {expr {round($value * $spare_dbu)}}] target_x target_y
  set place [place_cluster $target_x $target_y $width [expr {20 * $spare_dbu}]]
  if {$place eq ""} {
    error "Spares: no place for the revision ties near $::env(REVISION_TIE_POINT)"
  }
  lassign $place row x
  dict lappend row_span_cache $row [list $x [expr {$x + $width}]]
  foreach inst $ties {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr x [[$inst getMaster] getWidth]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
      }
    }
  }
  puts [format "Spares: revision ties at %.2f %.2f" [expr {double([lindex $place 1]) / $spare_dbu}] \
    [expr {double([[$row getBBox] yMin]) / $spare_dbu}]]
}

# Distance from each register of the level to the nearest cluster
proc report_spare_reach {report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
      set box [$inst getBBox]
      dict lappend boxes $cluster [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set centres {}
  dict for {cluster values} $boxes {
    set xs {}
    set ys {}
    foreach {x0 y0 x1 y1} $values {
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
    lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }
  if {![llength $centres]} {
    error "Spares: no spare cluster in the layout"
  }
  set worst 0
  set worst_name ""
  set registers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} {
      continue
    }
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest -1
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  set line [format "Spares: %d registers, the farthest %.1f um from a cluster (%s)" $registers \
    [expr {$worst / $dbu}] $worst_name]
  puts $line
  set out [open $report_file a]
  puts $out $line
  close $out
}
