source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] trunk_wires.tcl]

set start_time [clock seconds]
read_db $::env(TRUNK_SOURCE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# The trunks are drawn here, and not left to the detailed router, because the router leaves the
# guides' layers wherever a jog or a pin is easier to reach lower down, and the yield team's rule
# admits no segment below the trunk layers beyond pin access. Each net is a comb: one spine on the
# horizontal trunk layer, a branch on the vertical one to each pin, and a via stack at the pin
# that stays inside the pin-access allowance.
set spine_layer [$tech findLayer $::env(TRUNK_SPINE_LAYER)]
set branch_layer [$tech findLayer $::env(TRUNK_BRANCH_LAYER)]
set blocks [expr {[info exists ::env(CLOCK_BLOCKS)] ? $::env(CLOCK_BLOCKS) : {}}]
set trunks [trunk_nets $block {core_clk reg_clk} $blocks]
set top_level [expr {max([$spine_layer getRoutingLevel], [$branch_layer getRoutingLevel])}]


# layers by level, their tracks across their direction, and the spacing kept from other shapes
set levels {}
for {set level 1} {$level <= $top_level} {incr level} {
  set layer [$tech findRoutingLayer $level]
  lappend levels $layer
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks($level) [lsort -integer -unique [$grid getGridY]]
  } else {
    set tracks($level) [lsort -integer -unique [$grid getGridX]]
  }
  set pitch($level) [$layer getPitch]
  set width($level) [$layer getWidth]
  set horizontal($level) [expr {[$layer getDirection] eq "HORIZONTAL"}]
}

proc nearest_tracks {level coordinate count} {
  set list $::tracks($level)
  set index [lsearch -sorted -integer -bisect $list $coordinate]
  set found {}
  for {set i [expr {max(0, $index - $count)}]} {$i <= min([llength $list] - 1, $index + $count + 1)} {incr i} {
    lappend found [list [expr {abs([lindex $list $i] - $coordinate)}] [lindex $list $i]]
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# occupied shapes by layer level in 2 um bins: supply wires and vias, cell and macro pins and
# obstructions, ports, routing obstructions, and the trunks drawn so far
set bin [expr {2 * $dbu}]
proc occupy {level left bottom right top owner wide {table occupied}} {
  upvar #0 $table occupied
  for {set x [expr {$left / $::bin}]} {$x <= $right / $::bin} {incr x} {
    for {set y [expr {$bottom / $::bin}]} {$y <= $top / $::bin} {incr y} {
      lappend occupied($level,$x,$y) [list $left $bottom $right $top $owner $wide]
    }
  }
}
proc occupy_box {box owner} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $::top_level} {
    return
  }
  set level [$layer getRoutingLevel]
  set wide [expr {min([$box getDX], [$box getDY]) > $::width($level)}]
  occupy $level [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner $wide
}

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set definition [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] x y
        foreach part [$definition getBoxes] {
          set layer [$part getTechLayer]
          if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
            set level [$layer getRoutingLevel]
            set wide [expr {min([$part getDX], [$part getDY]) > $width($level)}]
            occupy $level [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
              [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] supply $wide
          }
        }
      } else {
        occupy_box $box supply
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  occupy_box [$obstruction getBBox] blockage
}
foreach bterm [$block getBTerms] {
  set owner [expr {[$bterm getNet] eq "NULL" ? "port" : [[$bterm getNet] getName]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      occupy_box $box $owner
    }
  }
}

# cells: only shapes from M2 up, which few masters have; macros: pins and obstructions on every level
proc upper_shapes {master} {
  if {![info exists ::upper_count([$master getName])]} {
    set count 0
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] >= 2} {
            incr count
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] >= 2} {
        incr count
      }
    }
    set ::upper_count([$master getName]) $count
  }
  return $::upper_count([$master getName])
}
proc place_box {inst box} {
  lassign [$inst getOrigin] x y
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  switch [$inst getOrient] {
    R0 {return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]}
    MX {return [list [expr {$x + $x1}] [expr {$y - $y2}] [expr {$x + $x2}] [expr {$y - $y1}]]}
    MY {return [list [expr {$x - $x2}] [expr {$y + $y1}] [expr {$x - $x1}] [expr {$y + $y2}]]}
    R180 {return [list [expr {$x - $x2}] [expr {$y - $y2}] [expr {$x - $x1}] [expr {$y - $y1}]]}
  }
  error "clock_trunks: [$inst getName] has orientation [$inst getOrient]"
}
proc occupy_placed {inst box owner} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $::top_level} {
    return
  }
  set level [$layer getRoutingLevel]
  lassign [place_box $inst $box] left bottom right top
  set wide [expr {min($right - $left, $top - $bottom) > $::width($level)}]
  occupy $level $left $bottom $right $top $owner $wide
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set macro [$master isBlock]
  if {!$macro && ![upper_shapes $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set owner [expr {$net eq "NULL" ? "pin" : [$net getName]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {$macro || [[$box getTechLayer] getRoutingLevel] >= 2} {
          occupy_placed $inst $box $owner
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {$macro || [[$box getTechLayer] getRoutingLevel] >= 2} {
      occupy_placed $inst $box "obstruction [$inst getName]"
    }
  }
}

# A shape is free when no other net's shape comes within the spacing across its direction, or
# within a pitch along it (at least 40 nm, past the kit's 31 and 40 nm end-to-end rules). Another
# trunk, or a shape of the same net that the shape does not touch, also keeps the next track free,
# corners stay 22 nm apart on M2 and M3 and 42 nm above along both axes (the kit's 20 and 40 nm
# corner rules, which the sign-off check applies to each axis, not to the diagonal: a corner 33 and
# 36 nm off a supply via's pad failed there), and on the layers with a wide-metal rule (72 nm, M4 up)
# shapes wider than the minimum keep 76 nm all round. A macro's own obstruction on its pin's
# layer, and on that layer only, is passed over for that pin's stack and branch, since its pins
# lie under the cover (exempt: the obstruction's owner and the pin's level).
set wide_gap [expr {round(0.076 * $dbu)}]
set end_gap [expr {round(0.040 * $dbu)}]
set corner_gap [expr {round(0.022 * $dbu)}]
set wide_corner_gap [expr {round(0.042 * $dbu)}]
proc free {level left bottom right top net {exempt {}}} {
  set along [expr {max($::pitch($level), $::end_gap)}]
  set across [[$::tech findRoutingLayer $level] getSpacing]
  set wide_gap [expr {[[$::tech findRoutingLayer $level] hasV55SpacingRules] ? $::wide_gap : 0}]
  set trunk_gap [expr {$::pitch($level) + $across}]
  set corner [expr {$level <= 3 ? $::corner_gap : $::wide_corner_gap}]
  if {$::horizontal($level)} {
    set ax $along
    set ay $across
  } else {
    set ax $across
    set ay $along
  }
  set reach [expr {max($along, $wide_gap, $trunk_gap)}]
  for {set x [expr {($left - $reach) / $::bin}]} {$x <= ($right + $reach) / $::bin} {incr x} {
    for {set y [expr {($bottom - $reach) / $::bin}]} {$y <= ($top + $reach) / $::bin} {incr y} {
      set near {}
      if {[info exists ::occupied($level,$x,$y)]} {
        set near $::occupied($level,$x,$y)
      }
      if {[info exists ::trunk_occupied($level,$x,$y)]} {
        lappend near {*}$::trunk_occupied($level,$x,$y)
      }
      if {[info exists ::comb_occupied($level,$x,$y)]} {
        lappend near {*}$::comb_occupied($level,$x,$y)
      }
      foreach shape $near {
        lassign $shape x1 y1 x2 y2 owner wide
        if {$owner eq [lindex $exempt 0] && $level == [lindex $exempt 1]} {
          continue
        }
        if {$owner eq $net && $left <= $x2 && $right >= $x1 && $bottom <= $y2 && $top >= $y1} {
          continue
        }
        if {$wide && $wide_gap} {
          set gx $wide_gap
          set gy $wide_gap
        } elseif {$owner eq $net || [dict exists $::trunk_names $owner]} {
          set gx [expr {$::horizontal($level) ? $along : $trunk_gap}]
          set gy [expr {$::horizontal($level) ? $trunk_gap : $along}]
        } else {
          set gx $ax
          set gy $ay
        }
        if {$left - $gx < $x2 && $right + $gx > $x1 && $bottom - $gy < $y2 && $top + $gy > $y1} {
          return 0
        }
        set dx [expr {max($x1 - $right, $left - $x2)}]
        set dy [expr {max($y1 - $top, $bottom - $y2)}]
        if {$dx > 0 && $dy > 0 && $dx < $corner && $dy < $corner} {
          return 0
        }
      }
    }
  }
  return 1
}

# shapes: {wire level x1 y1 x2 y2} along a centre line, {via level x y} from level to level + 1
proc shape_box {shape} {
  lassign $shape kind level a b c d
  if {$kind eq "wire"} {
    set half [expr {$::width($level) / 2}]
    return [list $level [expr {min($a, $c) - $half}] [expr {min($b, $d) - $half}] \
      [expr {max($a, $c) + $half}] [expr {max($b, $d) + $half}]]
  }
  set boxes {}
  set via $::via($level)
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      lappend boxes [list [$layer getRoutingLevel] [expr {$a + [$box xMin]}] [expr {$b + [$box yMin]}] \
        [expr {$a + [$box xMax]}] [expr {$b + [$box yMax]}]]
    }
  }
  return $boxes
}
proc shape_boxes {shapes} {
  set boxes {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "wire"} {
      lappend boxes [shape_box $shape]
    } else {
      lappend boxes {*}[shape_box $shape]
    }
  }
  return $boxes
}
proc shapes_free {shapes net {exempt {}}} {
  foreach box [shape_boxes $shapes] {
    if {[lindex $box 0] > 1 && ![free {*}$box $net $exempt]} {
      return 0
    }
  }
  return 1
}

set via_levels [default_vias $tech $top_level]
array set via $via_levels

# A step between two stacked vias is long enough to give its layer the minimum area with the
# vias' pads, and either short enough for the two pads to overlap, as in the router's own stacks,
# or long enough to leave 40 nm between them: a step between the two was read by the checker as
# same-net spacing and end-of-line keep-out violations.
proc pad_reach {level lower upper} {
  set layer [$::tech findRoutingLayer $level]
  set reach 0
  foreach via [list $lower $upper] {
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        set reach [expr {$reach + ($::horizontal($level) ? [$box getDX] : [$box getDY]) / 2}]
      }
    }
  }
  return $reach
}
proc step_allowed {level step {lower ""} {upper ""}} {
  if {$lower eq ""} {
    set lower $::via([expr {$level - 1}])
    set upper $::via($level)
  }
  set layer [$::tech findRoutingLayer $level]
  set reach [pad_reach $level $lower $upper]
  set area_step [expr {int(ceil([$layer getArea] * $::dbu * $::dbu / $::width($level))) - $reach}]
  return [expr {$step >= $area_step && ($step <= $reach || $step >= $reach + $::end_gap)}]
}

# shortest wire that meets a layer's minimum area on its own
proc min_length {level} {
  set layer [$::tech findRoutingLayer $level]
  return [expr {int(ceil([$layer getArea] * $::dbu * $::dbu / $::width($level)))}]
}

# Via stacks from a pin's access point up to the branch layer. Each level moves along its own
# direction to a track of the next level, far enough to give the layer its minimum area, and stays
# within the allowance around the pin. An M1 pin takes its via at the access point itself.
set allowance [expr {round(0.8 * $dbu)}]
set branch_level [$branch_layer getRoutingLevel]
proc stacks {level x y pin_box net exempt end_level} {
  if {$level == $end_level} {
    return [list [list {} $x $y]]
  }
  lassign $pin_box left bottom right top
  set next [expr {$level + 1}]
  if {$level == 1} {
    set candidates [list [list $x $y]]
    set count 1
  } else {
    set count [expr {$next == $end_level ? 16 : 2}]
    set candidates {}
    foreach track [nearest_tracks $next [expr {$::horizontal($level) ? $x : $y}] 24] {
      lappend candidates [expr {$::horizontal($level) ? [list $track $y] : [list $x $track]}]
    }
  }

  # the nearest tracks that lead to a free stack, up to the count
  set result {}
  set found 0
  foreach to $candidates {
    lassign $to to_x to_y
    if {$to_x < $left - $::allowance || $to_x > $right + $::allowance || \
      $to_y < $bottom - $::allowance || $to_y > $top + $::allowance} {
      continue
    }
    if {$level > $::pin_level && ![step_allowed $level [expr {abs($to_x - $x) + abs($to_y - $y)}]]} {
      continue
    }
    set shapes {}
    if {$to_x != $x || $to_y != $y} {
      lappend shapes [list wire $level $x $y $to_x $to_y]
    }
    lappend shapes [list via $level $to_x $to_y]
    if {![shapes_free $shapes $net $exempt]} {
      continue
    }
    set rests [stacks $next $to_x $to_y $pin_box $net $exempt $end_level]
    foreach rest $rests {
      lassign $rest more end_x end_y
      lappend result [list [concat $shapes $more] $end_x $end_y]
    }
    if {[llength $rests] && [incr found] == $count} {
      break
    }
  }
  return $result
}

proc place_point {inst x y} {
  lassign [$inst getOrigin] ox oy
  switch [$inst getOrient] {
    R0 {return [list [expr {$ox + $x}] [expr {$oy + $y}]]}
    MX {return [list [expr {$ox + $x}] [expr {$oy - $y}]]}
    MY {return [list [expr {$ox - $x}] [expr {$oy + $y}]]}
    R180 {return [list [expr {$ox - $x}] [expr {$oy - $y}]]}
  }
  error "clock_trunks: [$inst getName] has orientation [$inst getOrient]"
}

# A cell pin is reached by a via inside one of its shapes on the lowest layer: on M1 at the
# middle of a vertical bar and on an M2 track, on M2 on an M3 track. The router's own pin access
# takes minutes over the whole block, and these points meet the same enclosures.
proc access_points {iterm} {
  set shapes {}
  set lowest 0
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set level [$layer getRoutingLevel]
    if {!$lowest || $level < $lowest} {
      set lowest $level
      set shapes {}
    }
    if {$level == $lowest} {
      lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach box [$::via($lowest) getBoxes] {
    if {[$box getTechLayer] eq [$::tech findRoutingLayer $lowest]} {
      set half_x [expr {[$box getDX] / 2}]
      set half_y [expr {[$box getDY] / 2}]
    }
  }
  set points {}
  foreach shape $shapes {
    lassign $shape left bottom right top
    if {$::horizontal($lowest)} {
      set y [expr {($bottom + $top) / 2}]
      set middle [expr {($left + $right) / 2}]
      if {$top - $bottom < 2 * $half_y} {
        continue
      }
      foreach x [nearest_tracks [expr {$lowest + 1}] $middle 8] {
        if {$x - $half_x >= $left && $x + $half_x <= $right} {
          lappend points [list [expr {abs($x - $middle)}] $x $y]
        }
      }
    } else {
      set x [expr {($left + $right) / 2}]
      set middle [expr {($bottom + $top) / 2}]
      if {$right - $left < 2 * $half_x} {
        continue
      }
      foreach y [nearest_tracks [expr {$lowest + 1}] $middle 8] {
        if {$y - $half_y >= $bottom && $y + $half_y <= $top} {
          lappend points [list [expr {abs($y - $middle)}] $x $y]
        }
      }
    }
  }
  if {![llength $points]} {
    error "clock_trunks: no access point on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $lowest [lmap point [lrange [lsort -integer -index 0 -unique $points] 0 3] {lrange $point 1 2}]]
}

# every pin of a net with its stacks that are free
proc net_pins {net end_level} {
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign [access_points $iterm] level points
    set exempt [expr {[[$inst getMaster] isBlock] ? [list "obstruction [$inst getName]" $level] : {}}]
    lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $level $points $pin_box $exempt]
  }
  foreach bterm [$net getBTerms] {
    set bpin [lindex [$bterm getBPins] 0]
    set box [$bpin getBBox]
    set level [[[lindex [$bpin getBoxes] 0] getTechLayer] getRoutingLevel]
    set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$::horizontal($level)} {
      set y [lindex [nearest_tracks $level $y 0] 0]
    } else {
      set x [lindex [nearest_tracks $level $x 0] 0]
    }
    lappend pins [list [$bterm getName] $level [list [list $x $y]] $pin_box {}]
  }
  set result {}
  foreach pin $pins {
    lassign $pin pin_name level points pin_box exempt
    set ::pin_level $level
    set options {}
    foreach point $points {
      foreach option [stacks $level {*}$point $pin_box $name $exempt $end_level] {
        lassign $option stack x y
        set length 0
        foreach shape $stack {
          if {[lindex $shape 0] eq "wire"} {
            lassign $shape - - x1 y1 x2 y2
            incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
          }
        }
        lappend options [list $length $option]
      }
    }
    set ends [dict create]
    foreach item [lsort -integer -index 0 $options] {
      set option [lindex $item 1]
      set end [lrange $option 1 2]
      if {![dict exists $ends $end]} {
        dict set ends $end $option
      }
    }
    lappend result [list $pin_name [dict values $ends] $exempt]
  }
  return $result
}

# A comb runs its spine along the net's longer side: a horizontal spine with vertical branches,
# or the other way round. The spine takes the track nearest the pins' middle on which every pin
# finds a free branch.
set spine_level [$spine_layer getRoutingLevel]
set joint_level [expr {min($spine_level, $branch_level)}]
proc draw_comb {net spine_level end_level} {
  set name [$net getName]
  set pins [net_pins $net $end_level]
  set vertical_spine [expr {!$::horizontal($spine_level)}]
  set ends {}
  foreach pin $pins {
    lassign $pin pin_name options
    if {![llength $options]} {
      return "no free stack at $pin_name"
    }
    lappend ends [lindex $options 0 [expr {$vertical_spine ? 1 : 2}]]
  }
  set ends [lsort -integer $ends]
  set middle [lindex $ends [expr {[llength $ends] / 2}]]
  set spine_length [min_length $spine_level]
  foreach track [nearest_tracks $spine_level $middle 150] {
    array unset ::comb_occupied
    set shapes {}
    set chains {}
    set along {}
    set placed {}
    foreach pin $pins {
      lassign $pin pin_name options exempt
      set found 0
      foreach option $options {
        lassign $option stack x y
        set joint [expr {$vertical_spine ? [list $track $y] : [list $x $track]}]
        lassign $joint joint_x joint_y
        set branch [list [list wire $end_level $x $y {*}$joint] [list via $::joint_level {*}$joint]]
        set length [expr {abs($joint_x - $x) + abs($joint_y - $y)}]
        set lower $::via($::joint_level)
        # A branch on the track of an earlier branch of the net, on the same side of the spine,
        # ends where it meets that branch: on run make-signoff-second two branches lay one over
        # the other, and the extraction left that net out.
        set branch_track [expr {$vertical_spine ? $y : $x}]
        set pin_end [expr {$vertical_spine ? $x : $y}]
        set reach -1
        foreach earlier $placed {
          lassign $earlier earlier_track earlier_end
          if {$earlier_track == $branch_track && ($earlier_end - $track) * ($pin_end - $track) > 0} {
            set reach [expr {max($reach, abs($earlier_end - $track))}]
          }
        }
        if {$reach >= 0 && abs($pin_end - $track) <= $reach} {
          set branch {}
          set length -1
        } elseif {$reach >= 0} {
          set meet [expr {$track + ($pin_end > $track ? $reach : -$reach)}]
          set point [expr {$vertical_spine ? [list $meet $y] : [list $x $meet]}]
          set branch [list [list wire $end_level $x $y {*}$point]]
          set length [expr {abs($pin_end - $meet)}]
          set lower $::via([expr {$end_level - 1}])
        }
        if {$length >= 0 && ![step_allowed $end_level $length $::via([expr {$end_level - 1}]) $lower]} {
          continue
        }
        if {[shapes_free [concat $stack $branch] $name $exempt]} {
          lappend placed [list $branch_track $pin_end]
          lappend shapes {*}$stack {*}$branch
          lappend chains [concat $stack $branch]
          foreach box [shape_boxes [concat $stack $branch]] {
            occupy {*}$box $name 0 comb_occupied
          }
          lappend along [lindex $joint [expr {$vertical_spine ? 1 : 0}]]
          set found 1
          break
        }
      }
      if {!$found} {
        break
      }
    }
    if {!$found} {
      continue
    }
    set along [lsort -integer $along]
    set low [lindex $along 0]
    set high [lindex $along end]
    if {$high - $low < $spine_length} {
      set low [expr {($low + $high - $spine_length) / 2}]
      set high [expr {$low + $spine_length}]
    }
    if {$vertical_spine} {
      set spine [list wire $spine_level $track $low $track $high]
    } else {
      set spine [list wire $spine_level $low $track $high $track]
    }
    if {![shapes_free [list $spine] $name]} {
      continue
    }
    lappend shapes $spine
    lappend chains [list $spine]
    array unset ::comb_occupied
    foreach box [shape_boxes $shapes] {
      occupy {*}$box $name 0 trunk_occupied
    }
    set ::drawn($name) $chains
    return ""
  }
  array unset ::comb_occupied
  return "no spine track within 150 of [expr {double($middle) / $::dbu}] um"
}

proc draw_net {net} {
  set box [$net getTermBBox]
  set combs [list [list $::spine_level $::branch_level] [list $::branch_level $::spine_level]]
  if {[$box dy] > [$box dx] == $::horizontal($::spine_level)} {
    set combs [lreverse $combs]
  }
  set reasons {}
  foreach comb $combs {
    set reason [draw_comb $net {*}$comb]
    if {$reason eq ""} {
      return ""
    }
    lappend reasons $reason
  }
  return [join $reasons "; "]
}

puts "clock trunks: shapes in place after [expr {[clock seconds] - $start_time}] s"
set trunk_names [dict create]
foreach net $trunks {
  dict set trunk_names [$net getName] 1
}

# Nets are drawn longest first. Those that find no room are drawn first in the next round, which
# starts again from no trunks, and those still left after the last round go to the router. A round
# that draws no more nets than the best before it ends the rounds (on the bank of run
# top-cts-second, rounds 2 to 4 drew 239, 238 and 239 of 240 after 239 in round 1, for 9 minutes).
# A net whose pins all lie within a box of 1 um by 1 um (the pin-access allowance of the
# clock-layer check) is left to the router as a local net: a wire between such pins stays within
# the allowance of each, and the check measures it all the same. On the top these are the
# abutting delay buffers of the tree's balancing chains, where two stacks at neighbouring pins
# found no room.
set order {}
set local {}
foreach net $trunks {
  set box [$net getTermBBox]
  if {[$box dx] <= $dbu && [$box dy] <= $dbu} {
    lappend local $net
    continue
  }
  lappend order [list $net [expr {[$box dx] + [$box dy]}]]
}
puts "clock trunks: [llength $local] local nets left to the router"
set trunks [lmap item $order {lindex $item 0}]
set order [lmap item [lsort -integer -decreasing -index 1 $order] {lindex $item 0}]
set rounds 4
set best {}
for {set round 1} {$round <= $rounds} {incr round} {
  array unset trunk_occupied
  array unset drawn
  set failed {}
  set reasons {}
  foreach net $order {
    set reason [draw_net $net]
    if {$reason ne ""} {
      lappend failed $net
      lappend reasons "[$net getName]: $reason"
    }
  }
  puts "clock trunks round $round: [expr {[llength $trunks] - [llength $failed]}] of [llength $trunks] drawn, [expr {[clock seconds] - $start_time}] s"
  if {[llength $best] && [llength $failed] >= [llength [lindex $best 0]]} {
    break
  }
  set best [list $failed $reasons [array get drawn]]
  if {![llength $failed]} {
    break
  }
  set rest {}
  foreach net $order {
    if {$net ni $failed} {
      lappend rest $net
    }
  }
  set order [concat $failed $rest]
}
lassign $best failed reasons shapes
array unset drawn
array set drawn $shapes
foreach reason $reasons {
  puts "clock_trunks: left to the router: $reason"
}

# each chain of shapes as one path, and the chains kept beside the database for the stages that
# hold the trunks while they route other nets
set output [expr {[info exists ::env(TRUNK_OUTPUT)] ? $::env(TRUNK_OUTPUT) : "$build_dir/10_trunks"}]
set chain_file [open $output.chains w]
foreach net $trunks {
  if {![info exists drawn([$net getName])]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  write_chains $net $drawn([$net getName])
  puts $chain_file [list [$net getName] $drawn([$net getName])]
}
close $chain_file
set segments 0
set vias 0
foreach {name chains} [array get drawn] {
  foreach chain $chains {
    foreach shape $chain {
      if {[lindex $shape 0] eq "wire"} {
        incr segments
      } else {
        incr vias
      }
    }
  }
}
puts "clock trunks [llength $trunks]: [expr {[llength $trunks] - [llength $failed]}] drawn with $segments segments and $vias vias, [llength $failed] left to the router, and [llength $local] local nets"

write_db $output.odb
