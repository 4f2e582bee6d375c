# clock trunk nets: from the clock ports through buffers and clock gates, every net that feeds
# another buffer, clock gate or hardened block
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

proc trunk_nets {block ports blocks} {
  set trunks [dict create]
  set reached [dict create]
  set queue {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    dict set trunks $net 1
    dict set reached $net 1
    lappend queue $net
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] in $blocks} {
        dict set trunks $net 1
        continue
      }
      if {![tree_cell $master]} {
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
  return [dict keys $trunks]
}

# default vias between each routing level and the next
proc default_vias {tech top_level} {
  set vias {}
  for {set level 1} {$level < $top_level} {incr level} {
    set lower [$tech findRoutingLayer $level]
    set upper [$tech findRoutingLayer [expr {$level + 1}]]
    set found ""
    foreach candidate [$tech getVias] {
      if {[$candidate getBottomLayer] eq $lower && [$candidate getTopLayer] eq $upper && \
        [string match VIA* [$candidate getName]]} {
        set found $candidate
        break
      }
    }
    if {$found eq ""} {
      error "no via from [$lower getName] to [$upper getName]"
    }
    lappend vias $level $found
  }
  return $vias
}

# A drawn trunk is a list of chains, each a list of shapes in order: {wire LEVEL X1 Y1 X2 Y2} on
# a centre line, or {via LEVEL X Y} from LEVEL to the next. Each chain becomes one path, and a via
# that an earlier chain already placed ends its chain.
proc write_chains {net chains} {
  set tech [[$net getBlock] getTech]
  set top 0
  foreach chain $chains {
    foreach shape $chain {
      set top [expr {max($top, [lindex $shape 1] + 1)}]
    }
  }
  array set via [default_vias $tech $top]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set placed [dict create]
  foreach chain $chains {
    set open 0
    foreach shape $chain {
      lassign $shape kind level a b c d
      if {$kind eq "via"} {
        if {[dict exists $placed "$level $a $b"]} {
          break
        }
        dict set placed "$level $a $b" 1
        if {!$open} {
          $encoder newPath [$tech findRoutingLayer $level] ROUTED
          $encoder addPoint $a $b
          set open 1
        }
        $encoder addTechVia $via($level)
      } else {
        if {!$open} {
          $encoder newPath [$tech findRoutingLayer $level] ROUTED
          $encoder addPoint $a $b
          set open 1
        }
        $encoder addPoint $c $d
      }
    }
  }
  $encoder end
}

# The detailed router reroutes any regular net it finds in its way, clock trunks included, and
# wire type FIXED does not stop it. While other nets are routed, the drawn trunks are therefore
# held as routing obstructions of their own shapes, cuts included, and their nets are set aside as
# special without wires or guides. Held as special wires instead, they were not checked for
# corner spacing by the router, which left 30 such violations against them.
proc hold_trunks {block chain_file} {
  set channel [open $chain_file]
  set obstructions {}
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  while {[gets $channel line] >= 0} {
    set net [$block findNet [lindex $line 0]]
    if {$net eq "NULL"} {
      error "hold_trunks: no net [lindex $line 0]"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "hold_trunks: [$net getName] has no wires"
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [odb::dbWirePathShape_shape_get $step]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          foreach box [[$shape getTechVia] getBoxes] {
            lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
              [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        } else {
          lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    odb::dbWire_destroy $wire
    $net clearGuides
    $net setSpecial
  }
  close $channel
  return $obstructions
}

proc release_trunks {block chain_file obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set channel [open $chain_file]
  set released 0
  while {[gets $channel line] >= 0} {
    lassign $line name chains
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getWire] ne "NULL"} {
      error "release_trunks: $name is not held"
    }
    $net clearSpecial
    write_chains $net $chains
    incr released
  }
  close $channel
  return $released
}

# every signal net with two pins or more has a wire after detailed routing
proc check_routed_wires {block} {
  set missing {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] signal nets have no wires, first: [lrange $missing 0 4]"
  }
}
