source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] trunk_wires.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# Hold, slew and capacitance repair on the routed bank. The global route stage repairs hold on
# estimated parasitics, before the clock trunks are drawn; the drawn trunks carry more wire than
# the router's guides (clknet_2_1_0_u_return_queue.line[3].place_clk: 214 um against 151 um), so
# the clock arrives at some registers later than that repair saw, and the first clean build with
# drawn trunks missed hold at FF by 4.7 ps (make-signoff-second). Here hold is repaired on the
# extracted parasitics of the routed bank; only the new cells move, the nets on their pins get
# new guides, and every signal net is routed again while the drawn trunks are held.
read_db $build_dir/11_route.odb
set block [ord::get_db_block]

source [file join [file dirname [info script]] corners.tcl]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M5-M6

set channel [open $build_dir/4_taps.padding]
set_placement_padding -masters [split [string trim [read $channel]]] -left 1 -right 1
close $channel

# parasitics of the routed wires, as in the final report; nets that the repair changes are
# estimated from placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/11_eco_in.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
file delete $spef
est::set_parasitics_src placement

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set before [masters $block]

global_route -start_incremental

# Slew and capacitance on the extracted parasitics too: on the bank of make-signoff-sixth the port
# buffer of fill_rsp_data[108] (BUFx2) drove 34 fF of routed wire to three flops up to 124 um
# away, 348 ps at the farthest against the 320 ps limit, which the global route stage's repair on
# estimated wires had passed.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
read_sdc $::env(SHIFT_SDC_FILE)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
set_dont_use $delay_cells

legalize_and_route $block $before $report_dir/congestion_eco.rpt eco

# Left with the other nets' wires, the detailed router reached 811,420 violations at 80% of its
# first pass on the bank of make-signoff-second, so every signal wire is dropped and routed again
# from the guides, as in the top's fix stage; the drawn trunks are held.
set chain_file $build_dir/10_trunks.chains
set drawn [file exists $chain_file]
if {$drawn} {
  set held [hold_trunks $block $chain_file]
  puts "clock trunks held as [llength $held] obstructions"
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
if {$drawn} {
  puts "clock trunks released: [release_trunks $block $chain_file $held]"
}
check_routed_wires $block
set channel [open $report_dir/route_violations.txt w]
puts $channel "detailed route violations [drt::detailed_route_num_drvs] after the hold repair"
close $channel

write_db $build_dir/11_eco.odb
