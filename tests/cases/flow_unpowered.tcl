# Placed tile with one flop off its ground net

source flow/common/load.tcl
set block [ord::get_db_block]

# Disconnect the first flop's VSS pin
set flop [$block findInst [get_name [lindex [get_cells -filter "ref_name =~ SDFH*"] 0]]]
[$flop findITerm VSS] disconnect
puts "Case: [$flop getName] has no ground"

write_def $::env(CASE_OUTPUT)
