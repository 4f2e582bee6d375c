source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/9_cts.odb
set block [ord::get_db_block]

source [file join [file dirname [info script]] corners_top.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use $dont_use_cells

set channel [open $build_dir/4_taps.padding]
set_placement_padding -masters [split [string trim [read $channel]]] -left 1 -right 1
close $channel

# clock nets above the leaf buffers (the router's non-leaf clock nets) stay on M6 and M7. The
# chip's M7 tracks are left out of the router's grid and covered by obstructions since the floorplan.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# long nets on the critical paths (the bank scan outputs that cross the spine to the west edge)
# took M2 at first; marked critical, they are routed first and on the upper layers
global_route -congestion_report_file $report_dir/congestion.rpt -critical_nets_percentage 5 -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# repair on global route parasitics, then route the changed nets again. Hold comes last, after a
# second round of slew repair on the new routes.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 \
  > $report_dir/grt_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $report_dir/grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 \
  >> $report_dir/grt_endpoints.rpt

# clock guides
# The global router left clock nets above the leaf buffers partly on M2 to M5 in spite of the
# clock layer range. Their guides are moved to M6 (east to west) and M7 (north to south) away
# from the pins, and each pin's cells of the grid get the whole stack up to M7, so the detailed
# router keeps the trunk on M6 and M7 apart from pin access.
set tech [[ord::get_db] getTech]
set clock_layers [lmap name [split $::env(CLOCK_LAYERS) -] {$tech findLayer $name}]
lassign $clock_layers horizontal vertical
set stack {}
for {set level 1} {$level <= [$vertical getRoutingLevel]} {incr level} {
  lappend stack [$tech findRoutingLayer $level]
}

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

# nets from the clock ports through buffers, inverters and clock gates that feed another such
# cell or a bank
set trunks [dict create]
set reached [dict create]
set queue {}
foreach name {core_clk reg_clk} {
  set net [[$block findBTerm $name] getNet]
  dict set reached $net 1
  lappend queue $net
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      dict set trunks $net 1
      continue
    }
    if {![tree_cell $master]} {
      continue
    }
    dict set trunks $net 1
    foreach output [[$iterm getInst] getITerms] {
      set next [$output getNet]
      if {[[$output getMTerm] getIoType] eq "OUTPUT" && $next ne "NULL" && ![dict exists $reached $next]} {
        dict set reached $next 1
        lappend queue $next
      }
    }
  }
}

proc overlaps {box rect} {
  lassign $rect left bottom right top
  return [expr {[$box xMin] <= $right && [$box xMax] >= $left && [$box yMin] <= $top && [$box yMax] >= $bottom}]
}

set moved 0
dict for {net -} $trunks {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set keep {}
  set access [dict create]
  set relayer {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set at_pin 0
    foreach pin $pins {
      if {[overlaps $box $pin]} {
        set at_pin 1
        break
      }
    }
    if {$at_pin} {
      dict set access $rect 1
    } elseif {[$guide getLayer] ni $clock_layers} {
      lappend relayer $guide $rect
      continue
    }
    lappend keep "[[$guide getLayer] getName] $rect"
  }
  if {![llength $relayer]} {
    continue
  }
  incr moved
  foreach {guide rect} $relayer {
    odb::dbGuide_destroy $guide
    lassign $rect left bottom right top
    set layers {}
    if {$right - $left >= $top - $bottom} {
      lappend layers $horizontal
    }
    if {$top - $bottom >= $right - $left} {
      lappend layers $vertical
    }
    foreach layer $layers {
      if {"[$layer getName] $rect" ni $keep} {
        odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$rect] 0
        lappend keep "[$layer getName] $rect"
      }
    }
  }
  dict for {rect -} $access {
    foreach layer $stack upper [concat [lrange $stack 1 end] [lindex $stack end]] {
      if {"[$layer getName] $rect" ni $keep} {
        odb::dbGuide_create $net $layer $upper [odb::new_Rect {*}$rect] 0
        lappend keep "[$layer getName] $rect"
      }
    }
  }
}
puts "clock guides moved to [string map {- " and "} $::env(CLOCK_LAYERS)] on $moved of [dict size $trunks] trunk nets"

write_db $build_dir/10_grt.odb
