source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/5_pdn.odb
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every signal pin is on the south edge, which faces the spine in both rows (the lower row is
# mirrored about x, so west to east is the same there). core_clk sits at the middle of the
# edge, under the top's clock tree tap. return lines leave on either side of it in the bit order
# of the SRAM columns behind them (bits 191:0 from the west column, 383:192 from the east), with
# request and return control beside the clock, next to the tag store. fill beats arrive along the
# spine and take the east half, fill requests leave from the west half. the register ring runs
# west to east through the upper row, so it enters at the west end and leaves at the east end,
# with reg_clk and the scan ports beside it.
set west {
  reg_ring_in_valid reg_ring_in_write reg_ring_in_hop* reg_ring_in_addr* reg_ring_in_data*
  reg_rst_sync_n reg_clk
  scan_in*
  fill_req_ready fill_req_valid fill_req_entry* fill_req_id*
  ret_data[0-191]
  ret_valid ret_more ret_lock ret_release ret_error ret_wave* ret_prim* ret_slot* ret_pop
}
set middle {
  core_rst_sync_n core_clk scan_en
}
set east {
  req_valid req_lock req_release req_wave* req_prim* req_set* req_slot* req_credit
  ret_data[192-383]
  fill_rsp_valid fill_rsp_entry* fill_rsp_data*
  scan_out*
  reg_ring_out_valid reg_ring_out_write reg_ring_out_hop* reg_ring_out_addr* reg_ring_out_data*
}

set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals [$bterm getName]
  }
}
set signals [lsort -dictionary $signals]

# a pattern is a name, a bus with *, or a bus slice [low-high]
set taken {}
proc expand {patterns} {
  global signals taken
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+)-(\d+)\]$} $pattern -> bus low high]} {
      set matched {}
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend matched "$bus\[$bit\]"
      }
    } else {
      set matched [lsearch -all -inline -glob $signals $pattern]
      if {[string index $pattern end] eq "*"} {
        set matched [lsearch -all -inline -regexp $matched "^[string range $pattern 0 end-1]\\\["]
      }
    }
    foreach name $matched {
      if {$name ni $signals || $name in $taken} {
        error "pin $name is unknown or listed twice"
      }
      lappend taken $name
      lappend names $name
    }
    if {![llength $matched]} {
      error "pin pattern $pattern matches nothing"
    }
  }
  return $names
}
set west_pins [expand $west]
set middle_pins [expand $middle]
set east_pins [expand $east]
foreach name $signals {
  if {$name ni $taken} {
    error "pin $name has no place in the order"
  }
}

# free M5 tracks along the edge, clear of the supply straps
set layer [$tech findLayer M5]
set width [$layer getWidth]
set spacing [$layer getSpacing]
set pin_length [expr {4 * [$layer getPitch]}]
set track_grid [$block findTrackGrid $layer]
set die [$block getDieArea]
set edge_margin $dbu
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set tracks {}
foreach x [$track_grid getGridX] {
  if {$x < [$die xMin] + $edge_margin || $x > [$die xMax] - $edge_margin} {
    continue
  }
  set clear 1
  foreach strap $straps {
    lassign $strap low high
    if {$x + $width / 2 + $spacing > $low && $x - $width / 2 - $spacing < $high} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend tracks $x
  }
}

# spread each group evenly over its share of the tracks
proc spread {names tracks} {
  set count [llength $names]
  set available [llength $tracks]
  if {$count > $available} {
    error "$count pins do not fit on $available tracks"
  }
  set places {}
  foreach name $names index [lsearch -all $names *] {
    set slot [expr {$count == 1 ? $available / 2 : round(($index + 0.5) * $available / double($count) - 0.5)}]
    lappend places $name [lindex $tracks $slot]
  }
  return $places
}

# the middle group takes every other track at the centre of the edge
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_count [llength $middle_pins]
set centre_index 0
foreach x $tracks {
  if {$x >= $centre} {
    break
  }
  incr centre_index
}
set middle_first [expr {$centre_index - $middle_count}]
set middle_tracks {}
for {set index $middle_first} {[llength $middle_tracks] < $middle_count} {incr index 2} {
  lappend middle_tracks [lindex $tracks $index]
}
set west_tracks [lrange $tracks 0 $middle_first-2]
set east_tracks [lrange $tracks $index end]

set places [concat [spread $west_pins $west_tracks] [spread $middle_pins $middle_tracks] \
  [spread $east_pins $east_tracks]]

set report [open $report_dir/pins.txt w]
foreach {name x} $places {
  set pin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $pin $layer [expr {$x - $width / 2}] [$die yMin] [expr {$x + $width / 2}] \
    [expr {[$die yMin] + $pin_length}]
  $pin setPlacementStatus LOCKED
  puts $report [format "%-24s M5 %8.3f" $name [expr {$x / double($dbu)}]]
}
close $report

write_db $build_dir/6_pins.odb
