# Placed tile with two flops on one site

source flow/common/load.tcl
set block [ord::get_db_block]

# Move the second flop onto the first
set flops [lmap cell [get_cells -filter "ref_name =~ SDFH*"] { $block findInst [get_name $cell] }]
lassign $flops first second
$second setLocation {*}[$first getLocation]
puts "Case: [$second getName] moved onto [$first getName]"

write_def $::env(CASE_OUTPUT)
