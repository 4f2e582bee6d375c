# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode holds scan_en low, so the scan muxes and the clock gates' test enables stay on the functional path.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only. They sit inside the banks, so a session of the top alone may not load their
# Liberty, while flat timing across the hierarchy does.
set memories [get_lib_cells -quiet */fakeram_256x64]
if {[llength $memories]} {
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival reg_clk]

# request ports
set request_inputs [get_ports {req?_valid req?_wave* req?_prim* req?_slot* req?_lock req?_release}]
set_input_delay {*}$core_outside -max 400 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 450 [get_ports req?_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req?_ready]

# return ports
set_output_delay {*}$core_outside -max 450 [get_ports ret?_*]
set_output_delay {*}$core_outside -min 0 [get_ports ret?_*]

# primitive ring requests
set_output_delay {*}$core_outside -max 550 [get_ports {prim_req_valid prim_req_id* prim_req_tag*}]
set_output_delay {*}$core_outside -min 0 [get_ports {prim_req_valid prim_req_id* prim_req_tag*}]
set_input_delay {*}$core_outside -max 500 [get_ports prim_req_ready]
set_input_delay {*}$core_outside -min 0 [get_ports prim_req_ready]

# primitive ring responses
set_input_delay {*}$core_outside -max 500 [get_ports {prim_rsp_valid prim_rsp_tag* prim_rsp_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {prim_rsp_valid prim_rsp_tag* prim_rsp_data*}]
set_output_delay {*}$core_outside -max 550 [get_ports prim_rsp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports prim_rsp_ready]

# register ring
set ring_inputs [get_ports {reg_ring_in_valid reg_ring_in_write reg_ring_in_hop* reg_ring_in_addr* reg_ring_in_data*}]
set ring_outputs [get_ports {reg_ring_in_ready reg_ring_out_*}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan ports
# No scan data moves in this mode: the tester drives the chain inputs and reads the chain outputs only while
# scan_en is high, and the shift constraints time them there at 100 MHz. The chain ends still reach registers,
# so they stay timed on the clock of their chain with a token 50 ps outside, and the outputs keep most of the
# cycle for the wire from the far banks to the west edge (the first routed top missed a 450 ps budget there by
# up to 106 ps). Chains come in groups of nine, one group for each bank and then the top's own, and the last
# chain of each group shifts on reg_clk.
set chains [llength [get_ports scan_in*]]
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain % 9 == 8} {
    lappend ring_scan_in [get_ports scan_in\[$chain\]]
    lappend ring_scan_out [get_ports scan_out\[$chain\]]
  } else {
    lappend core_scan_in [get_ports scan_in\[$chain\]]
    lappend core_scan_out [get_ports scan_out\[$chain\]]
  }
}
set_input_delay {*}$core_outside -max 50 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 50 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 50 $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max 50 $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# asynchronous resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# Each raw reset feeds only the first stage of its two-flop synchronizer, so the bound of 1000 ps only keeps
# the wire from the west edge short.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}] 1000
# The synchronizer absorbs any arrival time, so the raw resets have no hold check.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# clock crossings
# Configuration and counters cross by a repeating handshake and actions by toggles, each qualified through a
# two-flop synchronizer. The data must settle within one functional core_clk period (1000 ps), before its qualifier
# has passed the synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] 1000
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The same bound applies to counters and acknowledgements returning to core_clk.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] 1000
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
