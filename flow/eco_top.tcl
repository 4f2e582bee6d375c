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
# Nets that the edits below change are estimated from placement; the others keep the extracted
# parasitics. Without this, repair_design and insert_buffer left the extracted network of a
# changed net in place: on run top-fix-second a slew buffer took a register's long output wire
# away, while the repair still timed the register's output with that wire's 18 fF (61 ps at FF
# against 32 ps), and the routed top then missed hold by 1.0 ps on a path that the hold repair
# had seen at over 30 ps. repair_timing sets its own source on a routed design.
est::set_parasitics_src placement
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

# nets on the pins of new, resized or moved cells
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] 1
    }
  }
}
puts "eco: [llength $changed] cells added or resized, [dict size $rerouted] nets with changed pins"

# The clock nets' guides, which the global route stage moved onto the clock layers above the leaf
# buffers, are kept where the repair left the nets' pins alone.
set clock_guides [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $rerouted [$net getName]]} {
    continue
  }
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]]
  }
  dict set clock_guides $net $saved
}

# The incremental global route of a database read from disk gave 46 nets of the third routed top
# guides that detoured to the die's north edge (348.8 um of guides for 47.6 um between the pins),
# and the detailed router followed them. Every signal net is routed again from scratch instead,
# as in the global route stage, with its layer adjustments and critical nets, and the detailed
# router, left with the other nets' wires, started from 2.6 million violations on the second
# routed top, so every signal wire is dropped.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $report_dir/congestion_eco.rpt -critical_nets_percentage 5

dict for {net saved} $clock_guides {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach item $saved {
    lassign $item layer via_layer left bottom right top congested at_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $left $bottom $right $top] $congested]
    $guide setIsConnectedToTerm $at_term
  }
}
puts "eco: guides of [dict size $clock_guides] clock nets kept from the route stage"

# nets whose guides span more than twice their cells' extent plus 40 um (none in the route stage
# of the third routed top)
set detoured 0
set channel [open $report_dir/eco_guides.txt w]
foreach net [$block getNets] {
  set guides [$net getGuides]
  if {[$net isSpecial] || ![llength $guides]} {
    continue
  }
  set xs {}
  set ys {}
  foreach guide $guides {
    set box [$guide getBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set pin_xs {}
  set pin_ys {}
  foreach box [concat [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}] \
    [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
    lappend pin_xs [$box xMin] [$box xMax]
    lappend pin_ys [$box yMin] [$box yMax]
  }
  if {![llength $pin_xs]} {
    continue
  }
  set guide_span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set pin_span [expr {([tcl::mathfunc::max {*}$pin_xs] - [tcl::mathfunc::min {*}$pin_xs] + \
    [tcl::mathfunc::max {*}$pin_ys] - [tcl::mathfunc::min {*}$pin_ys]) / 1000.0}]
  if {$guide_span > 2 * $pin_span + 40} {
    incr detoured
    puts $channel [format "%s guides %.1f um, pins %.1f um" [$net getName] $guide_span $pin_span]
  }
}
puts $channel "$detoured nets with guides over twice their pins' span plus 40 um"
close $channel
puts "eco: $detoured nets with guides over twice their pins' span plus 40 um"

detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set channel [open $report_dir/route_violations.txt w]
puts $channel "detailed route violations [drt::detailed_route_num_drvs] after the timing repair"
close $channel

write_db $build_dir/11_eco.odb
