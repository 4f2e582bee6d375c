source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM has only a typical view, so its delays carry 10% either way and its setup time 10% more
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# core_clk ports keep their functional budgets
set outside [at_mean_arrival core_clk]

set request_inputs [get_ports {req_valid req_wave* req_prim* req_set* req_slot* req_lock req_release}]
set_input_delay {*}$outside -max 600 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

set return_outputs [get_ports {ret_valid ret_more ret_wave* ret_prim* ret_slot* ret_lock ret_release ret_error ret_data*}]
set_input_delay {*}$outside -max 550 [get_ports ret_pop]
set_input_delay {*}$outside -min 0 [get_ports ret_pop]
set_output_delay {*}$outside -max 550 [concat [get_ports req_credit] $return_outputs]
set_output_delay {*}$outside -min 0 [concat [get_ports req_credit] $return_outputs]

set fill_inputs [get_ports {fill_req_ready fill_rsp_valid fill_rsp_entry* fill_rsp_data*}]
set fill_outputs [get_ports {fill_req_valid fill_req_id* fill_req_entry*}]
set_input_delay {*}$outside -max 500 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 550 $fill_outputs
set_output_delay {*}$outside -min 0 $fill_outputs

set_input_delay {*}$outside -max 500 [get_ports core_rst_sync_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_sync_n]

# reg_clk ports
set ring_outside [at_mean_arrival reg_clk]

set ring_inputs [get_ports {reg_ring_in_* reg_rst_sync_n}]
set ring_outputs [get_ports reg_ring_out_*]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan enable is high through a shift and low for a capture. it is timed as a core_clk input
# rather than held at 1, so the switch between shift and capture is checked at every scan flop
# and clock gate. at the reg_clk flops it is a crossing, bounded below.
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan chains, half the shift period on each side of the bank (chains 0 to 7 core_clk, chain 8 reg_clk)
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 5000 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 5000 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# the clocks are asynchronous and no chain mixes them. each crossing path is bounded to 1000 ps
# as in functional mode, counted without clock latency, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# scan enable also reaches the reg_clk flops of chain 8, which makes it a crossing there. The tester
# switches it between shift bursts, half a shift period ahead of the next edge of either clock, as
# it drives the scan inputs, so that path has the scan ports' 5000 ps rather than the 1000 ps of a
# register crossing (a more specific -from than the clock bound above).
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

