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
