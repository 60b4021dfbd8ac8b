# SRAM checks at their library values, as a -cell_delay derate alone leaves them
set_timing_derate -early -cell_check 1.0 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.0 [get_lib_cells */fakeram*]
