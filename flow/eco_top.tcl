source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/11_route.odb
set block [ord::get_db_block]

source [file join [file dirname [info script]] corners_top.tcl]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

set channel [open $build_dir/4_taps.padding]
set_placement_padding -masters [split [string trim [read $channel]]] -left 1 -right 1
close $channel

# parasitics of the routed wires, as in the final report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/11_eco_in.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
file delete $spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells and masters before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# slew first, then setup, then hold in both modes. The clock tree stays as built.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
read_sdc $::env(SHIFT_SDC_FILE)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
set_dont_use $delay_cells

# only new and resized cells move in legalization, so the routes of every other cell stay valid
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets on the pins of new, resized or moved cells lose their wires and are routed again
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} {
      continue
    }
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [llength $changed] cells added or resized, [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# the detailed router, left with the other nets' wires, started from 2.6 million violations on
# the second routed top. Every signal wire is dropped, so that it routes from the guides alone as
# in the route stage.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set channel [open $report_dir/route_violations.txt w]
puts $channel "detailed route violations [drt::detailed_route_num_drvs] after the timing repair"
close $channel

write_db $build_dir/11_eco.odb
