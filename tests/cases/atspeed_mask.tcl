# Atspeed constraints on the synthesized macro

# Read the macro, then its constraints from the case folder
foreach library $::env(MASK_LIBS) {
  read_liberty $library
}
foreach netlist $::env(MASK_NETLISTS) {
  read_verilog $netlist
}
link_design vsma
read_sdc $::env(MASK_SDC)
puts "atspeed_mask: $::env(MASK_SDC) read in [pwd] on [llength [all_registers]] registers"
