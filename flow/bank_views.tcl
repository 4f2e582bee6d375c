source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] model_constraints.tcl]

set corner $::env(VIEW_CORNER)
set view_dir [file normalize $::env(VIEW_DIR)]
file mkdir $view_dir

read_db $::env(VIEW_SOURCE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# one corner a session, or every view takes the slow clock to output
set corner_libs [string map [list _SS_ _${corner}_] [concat $lvt_slow_libs $slvt_slow_libs]]
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}

# the clock tree is built once no register clock pin hangs on a clock port's own net
proc clock_tree_built {} {
  foreach name {core_clk reg_clk} {
    foreach iterm [[[$::block findBTerm $name] getNet] getITerms] {
      foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
          return 0
        }
      }
    }
  }
  return 1
}
set ::clock_tree_built [clock_tree_built]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $view_dir/${design}_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

read_model_constraints $::env(VIEW_SDC)

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts [format "view %s from %s, clock tree %s, parasitics %s" $corner [file tail $::env(VIEW_SOURCE)] \
  [expr {$::clock_tree_built ? "propagated" : "ideal"}] [expr {$routed ? "extracted" : "estimated"}]]

if {$corner ne "SS"} {
  exit
}

# abstract
# every layer that the bank uses is covered over the whole outline, except its supply pins from
# the signal pin layer upwards (the M6 straps). Each of those keeps its spacing clear, so the
# top's supply vias land on the pins and not in an obstruction. The M5 signal pins on the port
# edge stay under the cover: the detailed router reaches every one of them there, while cut-outs
# around them left some pins with no access point (DRT-0073).
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set pin_level 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set pin_level [expr {$pin_level ? min($pin_level, $level) : $level}]
    }
  }
}

set openings [dict create]
proc add_opening {layer box} {
  if {[$layer getRoutingLevel] < $::pin_level} {
    return
  }
  set width [expr {min([$box getDX], [$box getDY])}]
  set clear [$layer getSpacing $width]
  lassign $::outline left bottom right top
  dict lappend ::openings [$layer getName] [list \
    [expr {max($left, [$box xMin] - $clear)}] [expr {max($bottom, [$box yMin] - $clear)}] \
    [expr {min($right, [$box xMax] + $clear)}] [expr {min($top, [$box yMax] + $clear)}]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      add_opening [$box getTechLayer] $box
    }
  }
}

# the outline less the openings, as rectangles: slabs between the openings' x edges, each cut in
# y around the openings that cross it, and runs of equal cuts joined across slabs
proc outline_less {holes} {
  lassign $::outline left bottom right top
  set edges [list $left $right]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set open [dict create]
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole hole_left hole_bottom hole_right hole_top
      if {$hole_left <= $x0 && $hole_right >= $x1} {
        lappend cuts [list $hole_bottom $hole_top]
      }
    }
    set free {}
    set y $bottom
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut low high
      if {$low > $y} {
        lappend free "$y $low"
      }
      set y [expr {max($y, $high)}]
    }
    if {$y < $top} {
      lappend free "$y $top"
    }
    dict for {span start} $open {
      if {$span ni $free} {
        lappend rects [list $start {*}[lindex $span 0] $x0 [lindex $span 1]]
        dict unset open $span
      }
    }
    foreach span $free {
      if {![dict exists $open $span]} {
        dict set open $span $x0
      }
    }
  }
  dict for {span start} $open {
    lappend rects [list $start [lindex $span 0] $right [lindex $span 1]]
  }
  return $rects
}

set plain $view_dir/$design.plain.lef
write_abstract_lef -bloat_occupied_layers $plain
set channel [open $plain]
set text [read $channel]
close $channel
file delete $plain
set start [string first "\n  OBS\n" $text]
set stop [string first "\n  END\n" $text $start]
if {$start < 0 || $stop < 0} {
  error "no obstruction section in the abstract of $design"
}
set layers [regexp -all -inline {LAYER (\S+)} [string range $text $start $stop]]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
set lines [list "  OBS"]
set counts {}
foreach {- name} $layers {
  set rects [outline_less [expr {[dict exists $openings $name] ? [dict get $openings $name] : {}}]]
  lappend lines "    LAYER $name ;"
  foreach rect $rects {
    lappend lines "      RECT [join [lmap value $rect {microns $value}]] ;"
  }
  lappend counts "$name [llength $rects]"
}
set channel [open $view_dir/$design.lef w]
puts -nonewline $channel [string range $text 0 $start]
puts -nonewline $channel [join $lines "\n"]
puts -nonewline $channel [string range $text $stop end]
close $channel
puts "abstract obstructions by layer: [join $counts {, }]"
