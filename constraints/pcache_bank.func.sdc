source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable is low in functional mode, so clock gates and scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]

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

# core_clk ports, budgets from the top's pipeline
set outside [at_mean_arrival core_clk]

set request_inputs [get_ports {req_valid req_wave* req_prim* req_set* req_slot* req_lock req_release}]
set_input_delay {*}$outside -max 600 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

# outputs leave flops at the port edge, so the top gets most of the cycle for its
# merge, grant and credit logic across the spine
set return_outputs [get_ports {ret_valid ret_more ret_wave* ret_prim* ret_slot* ret_lock ret_release ret_error ret_data*}]
set_output_delay {*}$outside -max 700 [concat [get_ports req_credit] $return_outputs]
set_output_delay {*}$outside -min 0 [concat [get_ports req_credit] $return_outputs]
set_input_delay {*}$outside -max 600 [get_ports ret_pop]
set_input_delay {*}$outside -min 0 [get_ports ret_pop]

set fill_inputs [get_ports {fill_rsp_valid fill_rsp_entry* fill_rsp_data*}]
set fill_outputs [get_ports {fill_req_valid fill_req_id* fill_req_entry*}]
set_input_delay {*}$outside -max 500 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 700 $fill_outputs
set_output_delay {*}$outside -min 0 $fill_outputs
set_input_delay {*}$outside -max 650 [get_ports fill_req_ready]
set_input_delay {*}$outside -min 0 [get_ports fill_req_ready]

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

# scan ports are idle in functional mode but stay timed on the clock of their chain (chains 0
# to 7 core_clk, chain 8 reg_clk), with the budgets of that clock's other ports
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 500 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 550 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# the clocks are asynchronous and every crossing goes through a synchronizer or a handshake,
# so each crossing path is bounded to one core_clk period, counted without clock latency, and
# has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
