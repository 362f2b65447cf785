# Parasitic extraction

set ::clock_tree_built 1
source flow/common/scenes.tcl
set stage $::env(REPORT_STAGE)

# Extract the routed wires. Extraction drops the router's patches from this
# session's database, which is therefore never saved here.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUTPUT)

# Time every scene on the extracted wires
read_spef $::env(SPEF_OUTPUT)
report_scenes $stage
file delete $reports/${stage}_clock.rpt
report_clocks $reports/${stage}_clock.rpt "Extracted"
