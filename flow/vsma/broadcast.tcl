# Broadcast drivers

# Size the cell that drives each of a tile's broadcast inputs for the wires
# up and down its column, so that no repair splits the net
set db [ord::get_db]
set block [ord::get_db_block]
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vsma_tile"} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {![regexp $::env(BROADCAST_PINS) [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$pin getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      foreach {pattern size} $::env(BROADCAST_DRIVERS) {
        if {[string match $pattern $master] && $master ne $size} {
          $cell swapMaster [$db findMaster $size]
          incr resized
        }
      }
    }
  }
}
puts "Broadcast: $resized drivers sized up"
