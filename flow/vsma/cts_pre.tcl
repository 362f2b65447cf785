# Macro clock tree preparation

# Take the SRAMs' clock pins off core_clk. The tree builder would give them a
# macro tree of their own, clocked apart from the registers that they work
# with, and they are hung back on the register tree once it is built. The
# tiles stay, since the builder allows for their own trees.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    dict set macro_clocks [$inst getName] clk
    $pin disconnect
  }
}
puts "Clock: [dict size $macro_clocks] SRAM clock pins taken off the tree"
