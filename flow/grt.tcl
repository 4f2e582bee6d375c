source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/9_cts.odb
set block [ord::get_db_block]

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set channel [open $build_dir/4_taps.padding]
set_placement_padding -masters [split [string trim [read $channel]]] -left 1 -right 1
close $channel

# clock nets above the leaf buffers (the router's non-leaf clock nets) stay on M5 and M6
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M5-M6
set_global_routing_layer_adjustment M2-$::env(MAX_LAYER) $::env(LAYER_ADJUSTMENT)

global_route -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# repair on global route parasitics, then route the changed nets again
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
proc repair_setup_hold {} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  unset_dont_use $::delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
  set_dont_use $::delay_cells
}
repair_setup_hold
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# shift mode over the functional constraints, for the scan enable paths
read_sdc $::env(SHIFT_SDC_FILE)
repair_setup_hold

# hold buffers and port buffers drive long wires, and extraction reads more than the estimate
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_db $build_dir/10_grt.odb
