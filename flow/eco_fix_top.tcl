source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] restore_parasitics.tcl]

# The first pass repairs the ECO stage's routed top, whose clock trunks the router drew, and ends
# on its guides' database; the trunks are then drawn on it and the rest routed around them. The
# second pass (TRUNK_CHAINS set) repairs that routed top again with the drawn trunks in place: on
# make-signoff-third the drawing moved the register ring's launch and capture clocks 39 ps apart,
# and the routed top missed hold by 7.8 ps at SS on paths that the first pass had left at 30 ps.
# Its cells on the trunk nets stay as they are and the trunks' wires are kept, so the route that
# follows changes data wires only, which the setup margin allows for.
set source [expr {[info exists ::env(FIX_SOURCE)] ? $::env(FIX_SOURCE) : "$build_dir/11_eco.odb"}]
set output [expr {[info exists ::env(FIX_OUTPUT)] ? $::env(FIX_OUTPUT) : "$build_dir/11_fix_grt.odb"}]
set held_chains [expr {[info exists ::env(TRUNK_CHAINS)] ? $::env(TRUNK_CHAINS) : ""}]
read_db $source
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
set spef $build_dir/11_fix_in.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
# Nets that the edits below change are estimated from placement; the others keep the extracted
# parasitics. Without this, repair_design and insert_buffer left the extracted network of a
# changed net in place: on run top-fix-second a slew buffer took a register's long output wire
# away, while the repair still timed the register's output with that wire's 18 fF (61 ps at FF
# against 32 ps), and the routed top then missed hold by 1.0 ps on a path that the hold repair
# had seen at over 30 ps. repair_timing sets its own source on a routed design. The nets of
# resized cells get their extracted parasitics back after each repair (below), so the file stays
# until the repairs end.
est::set_parasitics_src placement

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

# Bank view allowance. A bank's timing view folds its clock tree and the logic ahead of its first
# registers into one setup figure, without the derates, so a path into a bank meets setup through
# the views by more than across the hierarchy: on run top-cts-second the worst flat path (the port
# column's request head to bank 4's tag compare) met setup by 16.7 ps through the views and missed
# it by 4.9 ps flat, 21.6 ps apart. The repair here asks every path into a bank for
# BANK_VIEW_ALLOWANCE more, as setup uncertainty on the banks' clock pins, which replaces the
# clock's own there. Sign-off's constraints are not changed.
set channel [open $::env(SDC_FILE)]
set sdc_text [read $channel]
close $channel
if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[all_clocks\]} $sdc_text -> setup_uncertainty]} {
  error "fix: no setup uncertainty for all clocks in $::env(SDC_FILE)"
}
set bank_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == pcache_bank" *] -filter "name == core_clk"]
if {[llength $bank_clock_pins] != 8} {
  error "fix: expected eight bank clock pins, found [llength $bank_clock_pins]"
}
set_clock_uncertainty -setup [expr {$setup_uncertainty + $::env(BANK_VIEW_ALLOWANCE)}] $bank_clock_pins
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

source [file join [file dirname [info script]] eco_common.tcl]

# the drawn trunks of the second pass, and their pins
set trunk_nets [dict create]
if {$held_chains ne ""} {
  set channel [open $held_chains]
  while {[gets $channel line] >= 0} {
    set net [$block findNet [lindex $line 0]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "fix: drawn trunk [lindex $line 0] has no wires in $source"
    }
    dict set trunk_nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  close $channel
  set untouched 0
  dict for {name -} $trunk_nets {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        [$iterm getInst] setDoNotTouch 1
        incr untouched
      }
    }
  }
  puts "fix: [dict size $trunk_nets] drawn trunk nets kept, $untouched cell pins on them untouched"
}

# cells and masters, and every net's pins, as extracted
set before [masters $block]
set pins_before [net_pins $block]

# The global router starts from the guides in the database, with the global route stage's layer
# adjustments, before any net is added: a net made before this, as the port buffers' and the
# scan-enable splits' were on a first form of run top-eco-third, gets no guides and no wires.
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# Every signal port meets a buffer of its own, as sign-off requires. The top's stitch stage
# buffers no port, and on run top-eco-second 48 ports (the register ring's, the scan enable, the
# register reset and scan outputs) met logic; on run top-eco-third, which buffered those, 36 scan
# inputs still met a bank's pin with nothing between. A buffer goes beside each port whose net
# reaches a cell or bank pin other than a buffer's: an input's
# port keeps its net, which now feeds the buffer alone; an output's driver keeps its net under a
# new name, and the buffer drives a new net under the port's name, so that the written netlist
# names each port's net after the port.
set port_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set name [$bterm getName]
  set stem port_buffer_[string map {[ _ ] ""} $name]
  set inst [odb::dbInst_create $block $port_buffer_master $stem]
  if {[$bterm getIoType] eq "INPUT"} {
    set inner [odb::dbNet_create $block ${stem}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    $net rename ${stem}_net
    set outer [odb::dbNet_create $block $name]
    $bterm disconnect
    $bterm connect $outer
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $outer
  }
  set box [$bterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  lappend port_buffers $inst
}
puts "fix: [llength $port_buffers] port buffers"

# Long resistive wires. Where a net runs far on the lower layers, the slew at its far loads comes
# from the wire, and the slew repair, which weighs an edited net with placement estimates, leaves
# it: on run top-eco-second the scan enable reached the return network's hold registers and west
# clock gates at up to 340 ps against the 320 ps limit, and on run make-signoff-sixth a long-wire
# buffer (BUFx16f) drove 46 fF over 6.6 kohm of routed wire to two AOI21 inputs in the port
# column, which reached 405 and 397 ps at sign-off after both of the stage's passes had read them
# over the limit; on that layout 212 bank inputs, whose view carries no slew limit, met 320 to
# 594 ps, against the 320 ps limit of the bank's first cell behind each. Every input pin over
# 270 ps at either corner, the banks' included, off the clock nets and the drawn trunks, gets, with
# the others of its net over that figure, a buffer of its own halfway between the net's driver and
# their centroid, which halves the wire that their slew crosses.
set split_groups [dict create]
foreach pin [get_pins -hierarchical -filter "direction == input"] {
  if {[get_property $pin slew_max] <= 270.0} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL" || [dict exists $trunk_nets [$db_net getName]]} {
    continue
  }
  dict lappend split_groups [get_full_name $net] $pin
}
set dbu [$block getDbUnitsPerMicron]
set slew_splits 0
foreach {net_name pins} $split_groups {
  set net [get_nets $net_name]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    puts "fix: $net_name, [llength $pins] of its loads over 270 ps, driven from a port; left as it is"
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  set x [expr {($x + $sum_x / [llength $pins]) / 2.0 / $dbu}]
  set y [expr {($y + $sum_y / [llength $pins]) / 2.0 / $dbu}]
  puts [format "fix: %s, %d of its loads over 270 ps, buffer at %.1f %.1f um" $net_name [llength $pins] $x $y]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $net -load_pins $pins -location [list $x $y] \
    -buffer_name slew_split_$slew_splits -net_name slew_split_${slew_splits}_net
  incr slew_splits
}
puts "fix: $slew_splits long-wire nets split"

# Clock slew. The tree builder can leave a register far from the others on its leaf net: on run
# top-cts-second one register sat about 50 um from the seven others of its net and 85 um from the
# net's buffer, and its clock pin read 73.9 ps at the typical corner against sign-off's 60 ps
# (84.8 ps at the slow corner; the next worst, on the same net, read 66.1 there and 53.2 typical).
# Every register clock pin over CLOCK_SLEW_LIMIT at the slow corner marks its net; the load
# furthest from the net's driver, with the loads within 20 um of it, moves to a copy of the net's
# buffer, fed from that buffer's own input net and placed halfway between the buffer and them, so
# that they pass as many tree levels as the rest of the net. On run top-fix-second a BUFx4 put in
# series on the leaf net instead, halfway to the load, met the slew limit (48.6 ps at TT at worst
# after it) but made that register the latest sink of the block, 593.1 ps at SS against 569.0 ps
# for the next, and 598.6 ps on run top-fix-third, over the 595 ps limit.
set clock_splits 0
set clock_nets [dict create]
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  if {[get_property $pin slew_max] > $::env(CLOCK_SLEW_LIMIT)} {
    dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
foreach net_name [dict keys $clock_nets] {
  set net [get_nets $net_name]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list $pin $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  lassign [lindex [lsort -real -decreasing -index 3 $loads] 0] - far_x far_y far_distance
  set group {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load pin x y
    if {abs($x - $far_x) + abs($y - $far_y) <= 20 * $dbu} {
      lappend group $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $group] == [llength $loads]} {
    puts "fix: $net_name over the clock slew limit with every load near the furthest, left as it is"
    continue
  }
  set driver_inst [sta::sta_to_db_inst [$driver instance]]
  set driver_input [$driver_inst findITerm A]
  if {$driver_input eq "NULL" || [$driver_input getNet] eq "NULL"} {
    puts "fix: $net_name over the clock slew limit, driven by [$driver_inst getName], which is no buffer; left as it is"
    continue
  }
  set parent [$driver_input getNet]
  if {[dict exists $trunk_nets [$parent getName]]} {
    puts "fix: $net_name over the clock slew limit, fed from the drawn trunk [$parent getName]; left as it is"
    continue
  }
  set master [$driver_inst getMaster]
  set x [expr {round(($driver_x + $sum_x / [llength $group]) / 2.0)}]
  set y [expr {round(($driver_y + $sum_y / [llength $group]) / 2.0)}]
  set split [odb::dbInst_create $block $master clock_split_$clock_splits]
  $split setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $split setPlacementStatus PLACED
  [$split findITerm A] connect $parent
  set split_net [odb::dbNet_create $block clock_split_${clock_splits}_net]
  $split_net setSigType CLOCK
  [$split findITerm Y] connect $split_net
  foreach pin $group {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $split_net
  }
  foreach changed [list [$parent getName] $net_name [$split_net getName]] {
    est::estimate_parasitic_net [get_nets $changed]
  }
  puts [format "fix: %s over the clock slew limit, %d of its %d loads from %.1f um away on a %s at %.1f %.1f um fed from %s" \
    $net_name [llength $group] [llength $loads] [expr {double($far_distance) / $dbu}] [$master getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$parent getName]]
  incr clock_splits
}
puts "fix: $clock_splits clock nets split"

proc restore {block spef pins_before before step} {
  set count [restore_resized_nets $block $spef $pins_before $before]
  puts [format "fix: after %s, %d resized cells' nets with extracted parasitics; worst setup %.1f ps (with the repair's uncertainty), hold %.1f ps" \
    $step $count [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# setup endpoints under slack_max (ps): endpoint name -> {slack (ps), path end}
proc setup_ends {slack_max} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $slack_max] {
    dict set ends [get_full_name [get_property $path_end endpoint]] \
      [list [get_property $path_end slack] $path_end]
  }
  return $ends
}

# repair_design stops with RSZ-3006 when it would buffer in front of an untouched cell (seen on a
# scan enable net into a return lane's clock gate on run make-signoff-eighth), so the other input
# nets of those cells are held out of the repairs below. The long-wire split above still reaches
# them.
set side_nets [dict create]
dict for {name -} $trunk_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {[$pin isInputSignal] && $net ne "NULL" && ![$net isDoNotTouch] && ![dict exists $trunk_nets [$net getName]]} {
        dict set side_nets [$net getName] $net
      }
    }
  }
}
dict for {- net} $side_nets {
  $net setDoNotTouch 1
}
if {$held_chains ne ""} {
  puts "fix: [dict size $side_nets] other input nets of the untouched cells held out of the repair"
}

# slew first, then setup, then hold in both modes. The clock tree stays as built.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
restore $block $spef $pins_before $before "slew repair"

# Setup in rounds. The repair weighs its moves with estimates on the nets that it edits, which on
# resized cells' nets run fast by up to 60 ps a path; after each round those nets get their
# extracted parasitics back, and an endpoint that then falls short of the margin is asked, as
# setup uncertainty on its capturing clock pin, for its own gap between the two views more in the
# next round. Sign-off's constraints are not changed.
set bank_clock_pin_names [lmap pin $bank_clock_pins {get_full_name $pin}]
set extra [dict create]
for {set round 1} {1} {incr round} {
  # setup repair removes no buffer, so that the port buffers stay (marked do not touch, they
  # stopped hold repair with RSZ-3009 on a register that drives an output port)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
  set estimated [setup_ends [expr {$::env(SETUP_MARGIN) + 200}]]
  restore $block $spef $pins_before $before "setup round $round"
  # slacks with the clock pins' own uncertainty, without what earlier rounds added
  set short [dict create]
  foreach {endpoint data} [setup_ends $::env(SETUP_MARGIN)] {
    lassign $data slack path_end
    set clock_pin ""
    set added 0.0
    if {[get_property $path_end endpoint_clock] ne ""} {
      set clock_pin [get_property $path_end endpoint_clock_pin]
      if {[dict exists $extra [get_full_name $clock_pin]]} {
        set added [dict get $extra [get_full_name $clock_pin]]
      }
    }
    if {$slack + $added < $::env(SETUP_MARGIN)} {
      set gap 200.0
      if {[dict exists $estimated $endpoint]} {
        set gap [expr {[lindex [dict get $estimated $endpoint] 0] - $slack}]
      }
      dict set short $endpoint [list [expr {$slack + $added}] $gap $clock_pin]
    }
  }
  puts "fix: setup round $round, [dict size $short] endpoints under the margin with extracted parasitics"
  if {![dict size $short] || $round == $::env(SETUP_ROUNDS)} {
    break
  }
  foreach endpoint [dict keys $short] {
    lassign [dict get $short $endpoint] slack gap clock_pin
    if {$gap <= 0.0 || $clock_pin eq ""} {
      puts [format "fix: %s %.1f ps, %.1f ps in the repair's view, left" $endpoint $slack [expr {$slack + $gap}]]
      continue
    }
    set name [get_full_name $clock_pin]
    if {![dict exists $extra $name] || [dict get $extra $name] < $gap} {
      dict set extra $name $gap
    }
    set value [expr {$setup_uncertainty + [dict get $extra $name]}]
    if {$name in $bank_clock_pin_names} {
      set value [expr {$value + $::env(BANK_VIEW_ALLOWANCE)}]
    }
    set_clock_uncertainty -setup $value $clock_pin
    puts [format "fix: %s %.1f ps, %.1f ps in the repair's view; setup uncertainty %.1f ps on %s" \
      $endpoint $slack [expr {$slack + $gap}] $value $name]
  }
}

set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
restore $block $spef $pins_before $before "func hold repair"
read_sdc $::env(SHIFT_SDC_FILE)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
restore $block $spef $pins_before $before "shift hold repair"
set_dont_use $delay_cells
file delete $spef

legalize_and_route $block $before $report_dir/congestion_fix.rpt fix

# nets whose guides span more than twice their cells' extent plus 40 um
set detoured 0
set channel [open $report_dir/fix_guides.txt w]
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
puts "fix: $detoured nets with guides over twice their pins' span plus 40 um"

# every signal net with two pins or more has guides, and after detailed routing a wire
proc unrouted_nets {block kind} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {($kind eq "guides" && ![llength [$net getGuides]]) || ($kind eq "wire" && [$net getWire] eq "NULL")} {
      lappend names [$net getName]
    }
  }
  return $names
}
set missing [lmap name [unrouted_nets $block guides] {
  expr {[dict exists $trunk_nets $name] ? [continue] : $name}
}]
if {[llength $missing]} {
  error "fix: [llength $missing] signal nets have no guides, first: [lrange $missing 0 4]"
}

# Left with the other nets' wires, the detailed router reached 1.3 million violations at 40% of
# its first pass on the ECO'd third routed top (2.6 million on the second routed top), so every
# signal wire is dropped and routed from the guides, which stay those of the ECO stage on the nets
# that the repair left alone.
# With drawn trunks, the stage ends here: in the first pass the clock trunks are then drawn on the
# guides' database, and in the second they keep their wires; either way they are held while the
# detailed router routes the rest (flow/draw_trunks.tcl, flow/detail_route.tcl).
dict for {name pins} $trunk_nets {
  set net [$block findNet $name]
  if {[lsort [lmap iterm [$net getITerms] {$iterm getId}]] ne $pins || [$net getWire] eq "NULL"} {
    error "fix: the repair changed the drawn trunk $name"
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $trunk_nets [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
  }
}
dict for {- net} $side_nets {
  $net setDoNotTouch 0
}
if {$::env(TRUNKS) eq "drawn"} {
  if {$held_chains ne ""} {
    file copy -force $held_chains [file rootname $output].chains
  }
  write_db $output
} else {
  detailed_route -output_drc $report_dir/fix_drc.rpt -verbose 1
  set missing [unrouted_nets $block wire]
  if {[llength $missing]} {
    error "fix: [llength $missing] signal nets have no wires, first: [lrange $missing 0 4]"
  }
  set channel [open $report_dir/route_violations.txt w]
  puts $channel "detailed route violations [drt::detailed_route_num_drvs] after the last timing repair"
  close $channel
  write_db $build_dir/11_fix.odb
}
