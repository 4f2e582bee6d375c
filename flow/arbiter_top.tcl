set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# spine and port column from the banks
set spine_bottom [$die yMin]
set spine_top [$die yMax]
set port_column_x [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pcache_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
  set port_column_x [expr {max($port_column_x, [$box xMax])}]
}

# miss arbiter at the spine's east end
# The placer pulls the arbiter's output registers towards the primitive-ring pins at the north
# end of the port column, and the paths from the banks then cross the whole block in one cycle
# (176 ps short on the first routed top). The bank budgets assume the arbiter at the east end
# of the spine, so after global placement its cells are mapped into the last ARBITER_WIDTH um
# of the spine, keeping their order, before repair buffers their nets. A region that held them
# there crashed the detailed placer together with the cell padding, and in global placement it
# diverged.
set arbiter {}
foreach inst [$block getInsts] {
  if {[string match u_miss_arbiter.* [$inst getName]]} {
    lappend arbiter $inst
  }
}
if {![llength $arbiter]} {
  error "no miss arbiter cells"
}
set arbiter_right [expr {$port_column_x - round(2 * $dbu)}]
set arbiter_left [expr {$arbiter_right - round($::env(ARBITER_WIDTH) * $dbu)}]
set arbiter_bottom [expr {$spine_bottom + round(2 * $dbu)}]
set arbiter_top [expr {$spine_top - round(2 * $dbu)}]
set xs [lmap inst $arbiter {lindex [$inst getLocation] 0}]
set ys [lmap inst $arbiter {lindex [$inst getLocation] 1}]
set x_low [tcl::mathfunc::min {*}$xs]
set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
set y_low [tcl::mathfunc::min {*}$ys]
set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]
foreach inst $arbiter x $xs y $ys {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation \
    [expr {$arbiter_left + ($x - $x_low) * ($arbiter_right - $arbiter_left - $width) / $x_span}] \
    [expr {$arbiter_bottom + ($y - $y_low) * ($arbiter_top - $arbiter_bottom - $height) / $y_span}]
}
puts [format "miss arbiter: %d cells moved to x %.1f to %.1f, y %.1f to %.1f um" [llength $arbiter] \
  [um $arbiter_left] [um $arbiter_right] [um $arbiter_bottom] [um $arbiter_top]]

# Synthesis named the arbiter's logic apart from its module, so the move above takes only its
# registers, and the logic between them stayed at the ring pins (a 700 ps round trip on the third
# routed top's global route). Every logic cell whose outputs feed only the arbiter, found
# backwards from its registers, goes along, each to the mean place of the moved cells on its nets.
proc sequential {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc owned {inst members} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm && ![dict exists $members [[$load getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}

set members [dict create]
foreach inst $arbiter {
  dict set members [$inst getName] $inst
}
set logic {}
set queue $arbiter
while {[llength $queue]} {
  set queue [lassign $queue inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[[$driver getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[dict exists $members [$source getName]] || ![$master isCore] || [sequential $master]
          || ![owned $source $members]} {
        continue
      }
      dict set members [$source getName] $source
      lappend logic $source
      lappend queue $source
    }
  }
}

for {set sweep 0} {$sweep < 50} {incr sweep} {
  foreach inst $logic {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $members [$neighbour getName]]} {
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}
puts "miss arbiter: [llength $logic] logic cells moved with it"
