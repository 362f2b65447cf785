# Scan flop swap

source flow/common/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Replace every DFFHQN with its SDFH twin under the same name. Each scan
# enable joins scan_en, and each scan input is tied to the flop's own QN
# until the chains are stitched after a first global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach flop [$block getInsts] {
  set master [$flop getMaster]
  if {![regsub {^DFFHQN} [$master getName] SDFH twin]} {
    continue
  }
  set name [$flop getName]
  set group [$flop getGroup]
  set pins {}
  foreach pin {CLK D QN} {
    dict set pins $pin [[$flop findITerm $pin] getNet]
  }
  $flop rename "${name}.swapped"
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  odb::dbInst_destroy $flop
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $pins QN]
  incr swapped
}
puts "Scan: $swapped flops swapped for their scan twins"

save_stage 2_scan
