# Power grid stage

source flow/common/load.tcl

source $::env(PDN_TCL)
pdngen

# Check that every cell reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_power
