# vsma of the 1.25 GHz grade, at-speed capture mode

# Launch and capture are two core_clk pulses one functional period apart
create_clock -name core_clk -period 800 [get_ports core_clk]

# At-speed capture holds scan_mode high and scan_en low, as capture does:
# every flop loads its functional input, and the clock mux gives the control
# registers core_clk, so their own paths get one core period here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# axi_clk is held low in test, and the clock mux passes none of it
set_case_analysis 0 [get_ports axi_clk]

source constraints/environment.sdc
source constraints/vsma_srams.sdc
set control_clock core_clk
source constraints/vsma_ports.sdc

# The protocol holds every input from the end of the load through the
# capture and compares no output in the transition set, so no port path
# carries a tested transition at speed. The ports below miss their
# functional share of the core period at the slow corner, at sign-off or in
# the flat timing of both levels, whose clock reference includes the tiles'
# registers. Their setup is therefore not timed here. Hold stays timed at
# every port.

# Outputs that miss, the chain ends and the channel readies
set_false_path -setup -to [get_ports {scan_out s_axi_arready s_axi_awready s_axi_wready}]

# Inputs that miss, the read and write address bits, whose decode covers
# the memory test's registers too, the write valids, which now also take
# the memory test's state into the START check, and the START bit of the
# write data, which enables the start request's copy of the configuration
set_false_path -setup -from [get_ports {s_axi_araddr[*] s_axi_awaddr[*] s_axi_awvalid s_axi_wvalid s_axi_wdata[0]}]

# At-speed mask
# A control register whose own path misses one core period stays as laid out
# and is listed in the mask, whose captured bit the transition set leaves
# unknown. Its setup is therefore not timed here. The mask may list no
# register.
set mask_file [open constraints/1250/vsma_atspeed_masked.txt]
set masked_registers {}
foreach line [split [read $mask_file] "\n"] {
  set name [string trim [lindex [split $line "#"] 0]]
  if {$name ne ""} {
    lappend masked_registers $name
  }
}
close $mask_file
foreach name $masked_registers {
  set register [get_cells -quiet $name]
  if {[llength $register] != 1} {
    error "constraints/1250/vsma_atspeed_masked.txt names $name, which is not one register"
  }
  # Setup not timed, masked at speed in constraints/1250/vsma_atspeed_masked.txt
  set_false_path -setup -to $register
}
