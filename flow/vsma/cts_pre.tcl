# Macro clock tree preparation

# Take the SRAMs' clocks off core_clk. The tree builder would give them a
# macro tree of their own, clocked apart from the registers that they work
# with, and they are hung back on the register tree once it is built. An
# SRAM behind its own clock gate leaves the tree at the gate's clock pin.
# The tiles stay, since the builder allows for their own trees.
#
# An SRAM's clock gate takes a larger size first. The single-drive gate that
# synthesis gives it slews at about 235 ps into the SRAM's clock pin and
# takes 150 ps at SS.
set macro_clocks {}
set gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set hung $inst
  set hung_pin clk
  foreach driver [[$pin getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set hung [$driver getInst]
      set hung_pin CLK
      $hung swapMaster $gate_master
      set pin [$hung findITerm CLK]
    }
  }
  dict set macro_clocks [$inst getName] [list [$hung getName] $hung_pin]
  $pin disconnect
}
puts "Clock: [dict size $macro_clocks] SRAM clocks taken off the tree"
