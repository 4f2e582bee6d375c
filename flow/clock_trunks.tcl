source [file join [file dirname [info script]] common.tcl]

read_db $::env(TRUNK_SOURCE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M5-M6

# clock trunks: nets from the clock ports through buffers and clock gates that feed another
# buffer or clock gate. the router's layer range is only a preference, and left to itself it
# jogs between M5 tracks on M4 and reaches pins along M3, so the trunks are routed alone, with
# M2 to M4 closed except around their own pins. a trunk that still runs on a lower layer away
# from its pins, where it crossed the opening of a neighbour, is routed again in the next session.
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

proc pin_boxes {net margin} {
  set boxes {}
  foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

proc inside {box boxes} {
  lassign $box left bottom right top
  foreach outer $boxes {
    lassign $outer outer_left outer_bottom outer_right outer_top
    if {$left >= $outer_left && $bottom >= $outer_bottom && $right <= $outer_right && $top <= $outer_top} {
      return 1
    }
  }
  return 0
}

# M1 to M4 shapes of a routed net, wires and via enclosures
set lower_layers {M1 M2 M3 M4}
proc lower_shapes {net} {
  set shapes {}
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] in $::lower_layers} {
            lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
          }
        }
      } elseif {[[$shape getTechLayer] getName] in $::lower_layers} {
        set box [$shape getBox]
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire]
      }
    }
  }
  return $shapes
}

# trunks that keep their routes, and those routed in this session
set allowance [expr {round(0.95 * $dbu)}]
set opening [expr {round(0.5 * $dbu)}]
set kept {}
set pending {}
dict for {net -} $trunks {
  if {[$net getWire] ne "NULL"} {
    set near [pin_boxes $net $allowance]
    set clean 1
    foreach shape [lower_shapes $net] {
      if {[lindex $shape 4] eq "wire" && ![inside [lrange $shape 0 3] $near]} {
        set clean 0
        break
      }
    }
    if {$clean} {
      lappend kept $net
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
  lappend pending $net
}
puts "clock trunks [dict size $trunks]: [llength $kept] kept, [llength $pending] to route"

if {[llength $pending]} {
  # openings: the pins of the trunks to be routed, and the lower-layer shapes of those kept
  set holes {}
  foreach net $pending {
    lappend holes {*}[pin_boxes $net $opening]
  }
  set clearance [expr {round(0.15 * $dbu)}]
  foreach net $kept {
    foreach shape [lower_shapes $net] {
      lassign $shape left bottom right top
      lappend holes [list [expr {$left - $clearance}] [expr {$bottom - $clearance}] \
        [expr {$right + $clearance}] [expr {$top + $clearance}]]
    }
  }

  # closed area: the die, less the openings, in horizontal bands. a band that repeats the one
  # below it extends its rectangles instead of adding new ones.
  set die [$block getDieArea]
  set edges [list [$die yMin] [$die yMax]]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set holes [lsort -integer -index 1 $holes]
  set next 0
  set active {}
  set bands {}
  set open [dict create]
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    while {$next < [llength $holes] && [lindex $holes $next 1] <= $bottom} {
      lappend active [lindex $holes $next]
      incr next
    }
    set still {}
    foreach hole $active {
      if {[lindex $hole 3] > $bottom} {
        lappend still $hole
      }
    }
    set active $still
    set spans {}
    set x [$die xMin]
    foreach hole [lsort -integer -index 0 $active] {
      lassign $hole left - right
      if {$left > $x} {
        lappend spans [list $x $left]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < [$die xMax]} {
      lappend spans [list $x [$die xMax]]
    }
    set continued [dict create]
    foreach span $spans {
      if {[dict exists $open $span]} {
        dict set continued $span [dict get $open $span]
      } else {
        dict set continued $span $bottom
      }
    }
    dict for {span start} $open {
      if {![dict exists $continued $span]} {
        lappend bands [list [lindex $span 0] $start [lindex $span 1] $bottom]
      }
    }
    set open $continued
  }
  dict for {span start} $open {
    lappend bands [list [lindex $span 0] $start [lindex $span 1] [$die yMax]]
  }

  set blockages {}
  foreach layer {M2 M3 M4} {
    foreach band $bands {
      lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$band]
    }
  }
  puts "[llength $bands] closed rectangles on each of M2 to M4"

  # every other signal net is set aside as special and without guides, so the router leaves it
  # alone. its guides are kept here and put back afterwards.
  set others {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $trunks $net]} {
      set guides {}
      foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
          [$guide isConnectedToTerm] [$guide isJumper]]
      }
      lappend others $net $guides
      $net setSpecial
      $net clearGuides
    }
  }

  detailed_route -output_drc $report_dir/route_trunk_drc.rpt -verbose 1

  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  foreach {net guides} $others {
    $net clearSpecial
    foreach saved $guides {
      lassign $saved layer via_layer box congested connected jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsConnectedToTerm $connected
      $guide setIsJumper $jumper
    }
  }
}

write_db $build_dir/10_trunks.odb
