# the leaf buffer of bank 3 is made seven times slower, so that bank's clock arrives late
set bank_clock [get_pins {g_bank[3].u_bank/core_clk}]
set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $bank_clock] -filter "direction == output"]]
set_timing_derate -early -cell_delay 7 $leaf
set_timing_derate -late -cell_delay 7 $leaf
