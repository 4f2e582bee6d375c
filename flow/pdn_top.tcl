source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/4_taps.odb
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# banks and the regions between them
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcache_bank"} {
    lappend banks $inst
  }
}
set spine_bottom [$die yMin]
set spine_top [$die yMax]
set port_column_x [$die xMin]
foreach inst $banks {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
  set port_column_x [expr {max($port_column_x, [$box xMax])}]
}

# the banks' supply pins are M6 straps running east to west, evenly spaced, with a VSS pin
# beside every VDD pin. Mirroring turns each pair around, so of the two nets only VDD lies on one
# pitch in both rows.
set strap_layer [$tech findLayer M6]
set bank_master [[lindex $banks 0] getMaster]
set bank_height [$bank_master getHeight]
set pin_lows [dict create POWER {} GROUND {}]
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $strap_layer && [$box getDX] > [$box getDY]} {
        dict lappend pin_lows [$mterm getSigType] [$box yMin]
        set pin_width [$box getDY]
      }
    }
  }
}
set power_lows [lsort -integer -unique [dict get $pin_lows POWER]]
set strap_pitch [expr {[lindex $power_lows 1] - [lindex $power_lows 0]}]
set ground_gap $strap_pitch
foreach power $power_lows {
  foreach ground [dict get $pin_lows GROUND] {
    set ground_gap [expr {min($ground_gap, abs($ground - $power))}]
  }
}

set phase {}
foreach inst $banks {
  lassign [$inst getLocation] x y
  switch [$inst getOrient] {
    R0 {set low [expr {$y + [lindex $power_lows 0]}]}
    MX {set low [expr {$y + $bank_height - [lindex $power_lows 0] - $pin_width}]}
    default {error "[$inst getName] is placed [$inst getOrient]"}
  }
  lappend phase [expr {$low % $strap_pitch}]
}
set phase [lsort -unique $phase]
if {[llength $phase] != 1} {
  error "the banks' VDD pins are on [llength $phase] phases of the [um $strap_pitch] um pitch"
}

# power straps on M5 and M6 stay in the spine and the port column: obstructions over the bank
# rows keep pdngen out while it runs, and are removed after.
set keep_out {}
foreach band [list [list [$die yMin] $spine_bottom] [list $spine_top [$die yMax]]] {
  lassign $band low high
  foreach layer {M5 M6} {
    lappend keep_out [odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] $low $port_column_x $high]
  }
}

# rails and straps on the banks' pitch and phase. M8 carries VDD over every other bank pin pair
# and VSS over the pairs between, so it lies over the pins of both rows. Offsets are centre lines
# from the core's lower edge.
set pitch [um $strap_pitch]
set width [um $pin_width]
set gap [um $ground_gap]
set core_bottom [[$block getCoreArea] yMin]
set power_centre [um [expr {($phase - $core_bottom + $pin_width / 2) % $strap_pitch}]]
set m8_pitch [expr {2 * $pitch}]

# M8 stays under 1.805 um, above which the kit wants two cuts in every via from below
set m8_width 1.6

define_pdn_grid -name top -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.636
add_pdn_stripe -grid top -layer M6 -width $width -spacing [expr {$gap - $width}] -pitch $pitch -offset $power_centre
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset $power_centre -nets VDD
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$power_centre + $pitch}] -nets VSS
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch [expr {2 * $m8_pitch}] -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

pdngen
foreach obstruction $keep_out {
  odb::dbObstruction_destroy $obstruction
}

# M6 to M8
# M7 power is one minimum-width wire on a free track under each V6 and V7 cut, so no M7 power
# shape reaches the chip's tracks. In the spine and the port column a stack stands on every
# eighth free track where an M8 strap lies over an M6 strap of the same net. Each bank pin gets a
# stub on every fourth free track (VDD and VSS on alternate pairs), stacked where the pin lies
# under its net's M8 strap and otherwise run north or south to the nearest one. The top routes no
# signal on M7 over the banks, and the banks' pins carry all of the banks' current, so the stubs
# there are dense.
set stub_layer [$tech findLayer M7]
set strap_m8 [$tech findLayer M8]
set lower_via [$tech findVia VIA67]
set upper_via [$tech findVia VIA78]
set stub_width [$stub_layer getWidth]
set free_tracks [[$block findTrackGrid $stub_layer] getGridX]
set track_sets [dict create spine {} VDD {} VSS {}]
foreach x $free_tracks index [lsearch -all $free_tracks *] {
  if {$index % 8 == 0} {
    dict lappend track_sets spine $x
  }
  switch [expr {$index % 4}] {
    0 {dict lappend track_sets VDD $x}
    2 {dict lappend track_sets VSS $x}
  }
}
set end_margin [expr {3 * [$stub_layer getPitch]}]
set stub_reach [expr {int($pitch * $dbu)}]

proc net_shapes {net layer} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

set m8_shapes [dict create]
foreach net_name {VDD VSS} {
  dict set m8_shapes $net_name [net_shapes [$block findNet $net_name] $strap_m8]
}

set stack_count [dict create]
proc add_stacks {net owner lower tracks reach} {
  global stub_layer lower_via upper_via stub_width end_margin stack_count m8_shapes
  lassign $lower x_low y_low x_high y_high
  set pin_middle [expr {($y_low + $y_high) / 2}]
  set half [expr {($y_high - $y_low) / 2}]

  # the straps of the net over the pin, or else the nearest one within reach
  set straps {}
  set nearest ""
  foreach upper [dict get $m8_shapes [$net getName]] {
    lassign $upper - strap_low - strap_high
    if {$strap_low <= $y_low && $strap_high >= $y_high} {
      lappend straps [list $upper $pin_middle]
    } elseif {$strap_low >= $y_high && $strap_low - $y_high <= $reach} {
      set distance [expr {$strap_low - $y_high}]
      set upper_y [expr {$strap_low + 2 * $half}]
    } elseif {$strap_high <= $y_low && $y_low - $strap_high <= $reach} {
      set distance [expr {$y_low - $strap_high}]
      set upper_y [expr {$strap_high - 2 * $half}]
    } else {
      continue
    }
    if {![llength $straps] && ($nearest eq "" || $distance < $nearest_distance)} {
      set nearest [list $upper $upper_y]
      set nearest_distance $distance
    }
  }
  if {![llength $straps] && $nearest ne ""} {
    set straps [list $nearest]
  }

  set wire [odb::dbSWire_create $net ROUTED]
  foreach strap $straps {
    lassign $strap upper upper_y
    set west [expr {max($x_low, [lindex $upper 0]) + $end_margin}]
    set east [expr {min($x_high, [lindex $upper 2]) - $end_margin}]
    set bottom [expr {min($pin_middle, $upper_y) - $half}]
    set top [expr {max($pin_middle, $upper_y) + $half}]
    foreach x $tracks {
      if {$x < $west || $x > $east} {
        continue
      }
      odb::dbSBox_create $wire $stub_layer [expr {$x - $stub_width / 2}] $bottom [expr {$x + $stub_width / 2}] $top STRIPE
      odb::dbSBox_create $wire $lower_via $x $pin_middle STRIPE
      odb::dbSBox_create $wire $upper_via $x $upper_y STRIPE
      dict incr stack_count "$owner [$net getName]"
    }
  }
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach shape [net_shapes $net $strap_layer] {
    lassign $shape x_low y_low x_high y_high
    if {$y_low >= $spine_bottom && $y_high <= $spine_top} {
      add_stacks $net spine $shape [dict get $track_sets spine] 0
    } else {
      add_stacks $net "port column" $shape [dict get $track_sets spine] 0
    }
  }
}

foreach inst $banks {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $strap_layer || [$box getDX] <= [$box getDY]} {
          continue
        }
        if {[$inst getOrient] eq "MX"} {
          set low [expr {$y + $bank_height - [$box yMax]}]
        } else {
          set low [expr {$y + [$box yMin]}]
        }
        add_stacks $net [$inst getName] [list [expr {$x + [$box xMin]}] $low [expr {$x + [$box xMax]}] \
          [expr {$low + [$box getDY]}]] [dict get $track_sets [$net getName]] $stub_reach
      }
    }
  }
}

# the kit gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

set report [open $report_dir/pdn.txt w]
puts $report [format "strap pitch %.3f um (M5, M6), M8 %.3f um, M9 %.3f um, M8 VDD centre lines at y = %.3f + %.3f k um" \
  $pitch $m8_pitch [expr {2 * $m8_pitch}] [expr {$power_centre + [um $core_bottom]}] $m8_pitch]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach layer {M5 M6 M7 M8 M9} {
    puts $report [format "%s %s shapes %d" $net_name $layer [llength [net_shapes $net [$tech findLayer $layer]]]]
  }
}
puts $report "V6 and V7 stacks"
dict for {key count} $stack_count {
  puts $report "  $key $count"
}
close $report

write_db $build_dir/5_pdn.odb
