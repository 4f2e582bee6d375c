source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/8_stitch.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

source [file join [file dirname [info script]] corners_top.tcl]
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6

set_dont_use $dont_use_cells
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells

set channel [open $build_dir/4_taps.padding]
set_placement_padding -masters [split [string trim [read $channel]]] -left 1 -right 1
close $channel

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# spine and port column from the banks
set banks {}
set spine_bottom [$die yMin]
set spine_top [$die yMax]
set port_column_x [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pcache_bank"} {
    continue
  }
  lappend banks $inst
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
  set port_column_x [expr {max($port_column_x, [$box xMax])}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# tree buffers are placed at their point of the tree and legalized later
set tree_cells {}
proc add_buffer {name master_name x y input} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::tree_cells $inst
  return $output
}

# core_clk trunk
# the trunk enters on the spine's centre line and runs east on M6 to the middle of the spine, with
# repeaters at most trunk_spacing apart
set trunk_buffer $::env(TREE_BUFFER)
set trunk_spacing [expr {90 * $dbu}]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
lassign [centre [$clock_port getBBox]] port_x trunk_y
set middle_x [expr {([$die xMin] + $port_column_x) / 2}]
set first_x [expr {$port_x + 5 * $dbu}]
set stages [expr {int(ceil(double($middle_x - $first_x) / $trunk_spacing))}]

# clock gate split
# a gate whose registers spread wider than gate_span is copied, one copy for each part of its
# registers, bisected at the median across the longer side. The wide port-column gates otherwise
# got a subtree two levels deeper than the rest, and the tree was balanced to its latest group.
# Small gates split too: a part of 52 registers, two of them near the die's south edge and the
# rest in the spine, once got a subtree a level deeper than its neighbours, a spread of 97 ps and
# a mean of 523.7 ps against 509.9 ps for the third latest group, which set the target for the
# whole block.
set gate_span [expr {$::env(GATE_SPAN) * $dbu}]
proc split_registers {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $::gate_span || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $iterms x $xs y $ys {list [expr {$axis ? $y : $x}] $iterm}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_registers [lrange $sorted 0 $half-1]] [split_registers [lrange $sorted $half end]]]
}

set split_count 0
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  set other_loads 0
  foreach load [$gated_net getITerms] {
    if {[[$load getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    if {[[$load getMTerm] getSigType] eq "CLOCK"} {
      lappend registers $load
    } else {
      incr other_loads
    }
  }
  if {$other_loads} {
    continue
  }
  set parts [split_registers $registers]
  foreach part $parts index [lsearch -all $parts *] {
    if {$index == 0} {
      set copy $gate
      set output $gated_net
    } else {
      set name "[$gate getName]_part$index"
      set copy [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block ${name}_gclk]
      $output setSigType CLOCK
      [$copy findITerm GCLK] connect $output
      incr split_count
    }
    # each copy goes to the median of its registers, which a few far ones do not pull away
    set xs {}
    set ys {}
    foreach register $part {
      $register disconnect
      $register connect $output
      lassign [centre [[$register getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    set middle [expr {[llength $part] / 2}]
    $copy setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    $copy setPlacementStatus PLACED
  }
  if {[llength $parts] > 1} {
    puts "[$gate getName]: [llength $registers] registers in [llength $parts] parts"
  }
}
puts "clock gate copies $split_count"

set sinks [$clock_net getITerms]
set net [add_buffer clktrunk_0 $trunk_buffer $first_x $trunk_y $clock_net]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set x [expr {$first_x + $stage * ($middle_x - $first_x) / $stages}]
  set net [add_buffer clktrunk_$stage $trunk_buffer $x $trunk_y $net]
}
set root_net $net

# H-tree
# the first level splits east and west to the middle of each pair of bank columns, the second
# reaches a node on the centre line of every bank column, and the third runs north and south on
# M7 from each node to a leaf buffer beside the two bank clock pins. The port column gets a node
# of its own from the east branch.
set columns [dict create]
foreach inst $banks {
  lassign [centre [$inst getBBox]] x -
  dict lappend columns $x $inst
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4} {
  error "expected four bank columns, found [llength $column_x]"
}
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set west_net [add_buffer clkh_west $trunk_buffer $west_x $trunk_y $root_net]
set east_net [add_buffer clkh_east $trunk_buffer $east_x $trunk_y $root_net]

set nodes [dict create]
foreach x $column_x index {0 1 2 3} {
  set parent [expr {$index < 2 ? $west_net : $east_net}]
  dict set nodes column_$index [list $x $trunk_y [add_buffer clkh_column_$index $trunk_buffer $x $trunk_y $parent]]
}
set port_node_x [expr {($port_column_x + [$die xMax]) / 2}]
set port_net [add_buffer clkh_port $trunk_buffer $port_node_x $trunk_y $east_net]
dict set nodes port [list $port_node_x $trunk_y $port_net]

# the port column's registers spread over the whole height, so it gets two more nodes on M7, at
# the middle of the north and the south bank row
set north_y [expr {($spine_top + [$die yMax]) / 2}]
set south_y [expr {([$die yMin] + $spine_bottom) / 2}]
foreach side {north south} y [list $north_y $south_y] {
  dict set nodes port_$side [list $port_node_x $y [add_buffer clkh_port_$side $trunk_buffer $port_node_x $y $port_net]]
}

# bank clock pins, each behind a leaf buffer two microns inside the spine
set leaf_buffer $::env(LEAF_BUFFER)
set bank_leaves [dict create]
foreach inst $banks {
  set pin [$inst findITerm core_clk]
  lassign [centre [$pin getBBox]] x y
  set y [expr {[$inst getOrient] eq "MX" ? $y + 2 * $dbu : $y - 2 * $dbu}]
  set nearest ""
  dict for {name node} $nodes {
    if {[string match column_* $name] && ($nearest eq "" || abs([lindex $node 0] - $x) < $distance)} {
      set nearest $name
      set distance [expr {abs([lindex $node 0] - $x)}]
    }
  }
  regexp {\[(\d+)\\?\]} [$inst getName] -> index
  set leaf [add_buffer clkleaf_bank_$index $leaf_buffer $x $y [lindex [dict get $nodes $nearest] 2]]
  $pin disconnect
  $pin connect $leaf
  dict set bank_leaves $index [list $pin [lindex $tree_cells end]]
}

# the top's own registers and clock gates hang on taps at the nearest node, clock gates on one
# tap and plain registers on another, so that the two can be delayed apart
proc nearest_node {x y} {
  set nearest ""
  dict for {name node} $::nodes {
    lassign $node node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  return $nearest
}

set taps [dict create]
set gates {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "pcache_bank"} {
    continue
  }
  if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
    error "core_clk reaches [$inst getName]/[[$iterm getMTerm] getName], which is no clock pin"
  }
  set kind [expr {[string match ICG* [$master getName]] ? "gate" : "plain"}]
  if {$kind eq "gate"} {
    lappend gates $inst
  }
  lassign [centre [$inst getBBox]] x y
  dict lappend taps "[nearest_node $x $y] $kind" $iterm
}

set tap_nets {}
set plain_taps [dict create]
set gate_taps [dict create]
dict for {key iterms} $taps {
  lassign $key node kind
  lassign [dict get $nodes $node] x y net
  set offset [expr {$kind eq "gate" ? 3 * $dbu : -3 * $dbu}]
  set tap [add_buffer clktap_${node}_$kind $leaf_buffer [expr {$x + $offset}] $y $net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap
  }
  lappend tap_nets [$tap getName]
  dict set ${kind}_taps $node [lindex $::tree_cells end]
}
puts "core_clk: [llength $tree_cells] trunk, H-tree, leaf and tap buffers, [llength $gates] clock gates"

# reg_clk
# the register ring's clock is buffered by the tree builder from its port
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

global_connect
detailed_placement
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}
set trunk_nets {}
foreach inst $tree_cells {
  if {![string match clktap_* [$inst getName]]} {
    lappend trunk_nets [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}
set_dont_touch $trunk_nets

# clusters below the taps, the clock gates and reg_clk. No non-default rule, because a
# double-spacing rule does not fit between the chip's M7 tracks.
set tree_buffers $::env(CTS_BUFFERS)
unset_dont_use [get_lib_cells $tree_buffers]
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets reg_clk]] -buf_list $tree_buffers \
  -root_buf [lindex $tree_buffers end] -sink_clustering_enable -apply_ndr none -dont_use_dummy_load \
  -repair_clock_nets
set_dont_use $dont_use_cells
set_dont_use $slvt_cells

global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance
# every group of registers is brought to the latest group's mean clock arrival at the slow
# corner by buffers ahead of its tap, clock gate or bank leaf. A bank's own registers see the
# arrival at its pin plus the insertion delay that its view gives.
proc view_insertion {lib_file pin_name} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "no pin $pin_name in $lib_file"
  }
  set stop [string first "\n    pin(" $text $start+1]
  set pin [string range $text $start $stop]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $pin -> value]} {
      error "no $type rise for $pin_name in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}
set bank_insertion [view_insertion [lindex $::env(BLOCK_LIBS) 0] core_clk]
puts [format "bank insertion delay from its slow view: %.1f ps" $bank_insertion]

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [sta_pin $iterm]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk slow]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $times core_clk slow]]
}

# register clock pins below a net, through buffers and inverters but not clock gates
proc registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [[$inst getMaster] getType] eq "CORE" && ![string match ICG* [[$inst getMaster] getName]]
          && [llength [lsearch -all -inline [lmap term [[$inst getMaster] getMTerms] {$term getIoType}] INPUT]] == 1} {
        lappend queue [$output getNet]
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# groups: {name {load pin that a delay buffer goes ahead of} {register clock pins} offset}
set groups {}
dict for {node inst} $plain_taps {
  lappend groups [list "plain $node" [$inst findITerm A] [registers_below [[$inst findITerm Y] getNet]] 0]
}
foreach gate $gates {
  set registers [registers_below [[$gate findITerm GCLK] getNet]]
  if {[llength $registers]} {
    lappend groups [list "gate [$gate getName]" [$gate findITerm CLK] $registers 0]
  }
}
dict for {index leaf} $bank_leaves {
  lassign $leaf pin inst
  lappend groups [list "bank $index" [$inst findITerm A] [list $pin] $bank_insertion]
}

proc group_mean {group} {
  lassign $group - - registers offset
  set total 0.0
  foreach iterm $registers {
    set total [expr {$total + [arrival $iterm]}]
  }
  return [expr {$total / [llength $registers] + $offset}]
}

# clusters: a group's registers by the cell that drives their clock pins
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clusters_of {registers} {
  set clusters [dict create]
  foreach iterm $registers {
    dict lappend clusters [driver_of [$iterm getNet]] $iterm
  }
  return $clusters
}

# Delay buffers go ahead of each unit's load pin while the unit is early by more than half the
# delay that a buffer has added so far on average, so that none overshoots the target by more than
# that half.
proc balance {units target label} {
  global step steps added
  set means [lmap unit $units {group_mean $unit}]
  for {set round 0} {$round < 16} {incr round} {
    set delayed {}
    foreach unit $units mean $means index [lsearch -all $units *] {
      if {$target - $mean <= $step / 2} {
        continue
      }
      set load [lindex $unit 1]
      lassign [centre [[$load getInst] getBBox]] x y
      set net [add_buffer clkdelay_$added $::env(DELAY_BUFFER) $x [expr {$y + $::dbu}] [$load getNet]]
      $load disconnect
      $load connect $net
      incr added
      lappend delayed $index
    }
    if {![llength $delayed]} {
      break
    }
    estimate_parasitics -placement
    set before $means
    set means [lmap unit $units {group_mean $unit}]
    foreach index $delayed {
      lappend steps [expr {[lindex $means $index] - [lindex $before $index]}]
    }
    set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
    puts [format "%s round %d: %d delayed, %.1f ps a buffer, latest now %.1f ps, target %.1f ps" \
      $label $round [llength $delayed] $step [tcl::mathfunc::max {*}$means] $target]
  }
}

unset_dont_touch $trunk_nets
set step 25.0
set steps {}
set added 0
estimate_parasitics -placement
set means [lmap group $groups {group_mean $group}]
foreach group $groups mean $means {
  puts [format "group %-60s %4d registers, mean %6.1f ps" [lindex $group 0] [llength [lindex $group 2]] $mean]
}

# groups
# every group is brought to the latest group's mean
set target [tcl::mathfunc::max {*}$means]
balance $groups $target "group balance"

# clusters
# the tree builder's subtrees leave some clusters of a group earlier than the rest; each cluster
# below a buffer of its own is brought to the same target by delay buffers ahead of that buffer
set clusters {}
foreach group $groups {
  lassign $group name - registers offset
  set parts [clusters_of $registers]
  if {$offset || [dict size $parts] < 2} {
    continue
  }
  dict for {driver iterms} $parts {
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [lsearch $tree_cells $driver] >= 0} {
      continue
    }
    lappend clusters [list "cluster [$driver getName]" [$driver findITerm A] $iterms 0]
  }
}
puts "[llength $clusters] clusters below buffers of their own"
balance $clusters $target "cluster balance"

detailed_placement
estimate_parasitics -placement
set_dont_touch [lmap inst $tree_cells {get_cells [$inst getName]}]
set_dont_touch $trunk_nets

set report [open $report_dir/cts_groups.txt w]
foreach group $groups {
  lassign $group name - registers offset
  set times [lmap iterm $registers {arrival $iterm}]
  set cluster_means {}
  dict for {driver iterms} [clusters_of $registers] {
    lappend cluster_means [group_mean [list - - $iterms 0]]
  }
  puts $report [format "%-60s %5d registers, mean %6.1f ps, spread %5.1f ps, %3d clusters %6.1f to %6.1f ps%s" \
    $name [llength $registers] [group_mean $group] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $cluster_means] \
    [tcl::mathfunc::min {*}$cluster_means] [tcl::mathfunc::max {*}$cluster_means] \
    [expr {$offset ? [format ", %.1f ps of it inside the bank" $offset] : ""}]]
}
puts $report [format "target %.1f ps, delay buffers %d" $target $added]
close $report
report_clock_skew -digits 1
report_clock_latency -digits 1

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup at the slow corner, hold at both. the HB delay cells are freed for hold only.
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $build_dir/9_cts.odb
