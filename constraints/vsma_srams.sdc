# Buffer macros

# The SRAMs have a typical view only, so they take twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
