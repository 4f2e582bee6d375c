source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/8_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# the tree is built from one SLVT buffer, every other cell stays LVT until timing repair
set tree_buffer $::env(CTS_BUFFER)
set_dont_use $dont_use_cells
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
unset_dont_use [get_lib_cells $tree_buffer]

set channel [open $build_dir/4_taps.padding]
set_placement_padding -masters [split [string trim [read $channel]]] -left 1 -right 1
close $channel

# SRAM clock pins leave their net while the tree is built, or the tree builder puts them on a
# macro tree of their own that is not balanced against the flops
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [[$pin getNet] getName]
    $pin disconnect
  }
}

# dummy loads are left out, because the tree builder finds no master for them with two corners loaded
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf $tree_buffer -buf_list $tree_buffer

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# port behind a tree net through buffers only, empty behind a clock gate
proc ungated_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $::tree_buffer} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# leaf buffers of the register tree: tree buffers that drive flop clock pins, not clock gates
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tree_buffer} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$master findMTerm QN] ne "NULL"} {
      incr flops
    }
  }
  set root [ungated_root $net]
  if {$flops && $root ne ""} {
    dict lappend leaves $root $inst
  }
}

# each SRAM clock pin gets a copy of the nearest leaf buffer of its clock, on the same parent
# net, so the SRAM is clocked with the flops around it and its load stays off their leaf
set count 0
foreach {pin root} $sram_clocks {
  lassign [centre [$pin getBBox]] x y
  set nearest ""
  foreach leaf [dict get $leaves $root] {
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set sram [$pin getInst]
  lassign [centre [$sram getBBox]] sram_x -
  set side [expr {$x < $sram_x ? -1 : 1}]
  set name "clkbuf_sram_$count"
  incr count
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  $buffer setLocation [expr {$x + $side * 2 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "%s/clk on %s, beside leaf %s (%.1f um away)" [$sram getName] $name [$nearest getName] \
    [expr {$nearest_distance / double($dbu)}]]
}

# The tree's buffers keep 4 sites (0.22 um) on each side from other cells. Two buffers that abut
# in a row leave room for one via stack between the output of one and the input of the other: on
# run make-signoff-fifth the trunk stage found no free stack at three such pairs and left three
# clock nets to the router, and each net drew when it was drawn alone.
set_placement_padding -instances [get_cells -filter "ref_name == $tree_buffer" *] -left 4 -right 4
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# setup at the slow corner, hold at both. the HB delay cells are freed for hold only, because
# the SRAM inputs need 50 ps of hold at every corner and plain buffers take several per input.
unset_dont_use $slvt_cells
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
proc repair_setup_hold {} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  unset_dont_use $::delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
  set_dont_use $::delay_cells
}
repair_setup_hold

# the shift constraints add the scan enable paths, which functional mode holds constant. read over
# the functional ones they change only the periods and port budgets, so the session times shift
# mode from here on.
read_sdc $::env(SHIFT_SDC_FILE)
repair_setup_hold
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $build_dir/9_cts.odb
