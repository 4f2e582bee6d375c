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

# clock trunks: nets from the clock ports through buffers and clock gates that feed another
# buffer or clock gate. the router's layer range is only a preference, and left to itself it
# jogs between M5 tracks on M4 and reaches pins along M3, so the trunks are routed first, alone,
# with M2 to M4 closed except around their own pins.
proc tree_cell {master} {
  if {[string match ICG* [$master getName]]} {
    return 1
  }
  if {![$master isCore]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
      default {return 0}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

set trunks [dict create]
set queue {}
foreach port {core_clk reg_clk} {
  set net [[$block findBTerm $port] getNet]
  dict set trunks $net 1
  lappend queue $net
}
set reached [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![tree_cell [$inst getMaster]]} {
      continue
    }
    dict set trunks $net 1
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {[[$output getMTerm] getIoType] eq "OUTPUT" && $next ne "NULL" && ![dict exists $reached $next]} {
        dict set reached $next 1
        lappend queue $next
      }
    }
  }
}

# every other signal net is set aside as special and without guides, so the router leaves it
# alone. the guides come back from the file for the second pass.
write_guides $build_dir/10_grt.guide
set others {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $trunks $net]} {
    $net setSpecial
    $net clearGuides
    lappend others $net
  }
}

# M2 to M4 are closed in bands across the die, except within 0.8 um of a trunk pin
set margin [expr {round(0.8 * [$block getDbUnitsPerMicron])}]
set holes {}
dict for {net -} $trunks {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend holes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set die [$block getDieArea]
set edges [list [$die yMin] [$die yMax]]
foreach hole $holes {
  lappend edges [lindex $hole 1] [lindex $hole 3]
}
set edges [lsort -integer -unique $edges]
set bands {}
foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
  set gaps {}
  foreach hole $holes {
    lassign $hole left low right high
    if {$low <= $bottom && $high >= $top} {
      lappend gaps [list $left $right]
    }
  }
  set x [$die xMin]
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap left right
    if {$left > $x} {
      lappend bands [list $x $bottom $left $top]
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < [$die xMax]} {
    lappend bands [list $x $bottom [$die xMax] $top]
  }
}
set tech [[ord::get_db] getTech]
set blockages {}
foreach layer {M2 M3 M4} {
  foreach band $bands {
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$band]
  }
}
puts "clock trunk nets [dict size $trunks], [llength $bands] closed bands on each of M2 to M4"

detailed_route -output_drc $report_dir/route_trunk_drc.rpt -verbose 1

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
foreach net $others {
  $net clearSpecial
}
read_guides $build_dir/10_grt.guide

# every other net around the routed trunks
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set channel [open $report_dir/route_violations.txt w]
puts $channel "detailed route violations [drt::detailed_route_num_drvs]"
close $channel

# the kit has no antenna rules, so this finds nothing unless the LEF gains some
check_antennas -report_file $report_dir/antennas.rpt

write_db $build_dir/11_route.odb
