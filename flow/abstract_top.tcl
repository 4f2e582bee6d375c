source [file join [file dirname [info script]] common.tcl]

set view_dir [file normalize $::env(VIEW_DIR)]
file mkdir $view_dir
read_db $::env(VIEW_SOURCE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set chip_layer [$tech findLayer M7]
set supply_layers [list [$tech findLayer M8] [$tech findLayer M9]]

# pin edges and layers of the floorplan
set pin_edges {
  west M4 {core_clk reg_clk core_rst_n reg_rst_n reg_ring_* scan_*}
  east M4 {req* ret*}
  north M5 {prim_*}
}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {edge layer patterns} $pin_edges {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected [list $edge $layer]
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edges {}
      if {[$box xMin] == [$die xMin]} {
        lappend edges west
      }
      if {[$box xMax] == [$die xMax]} {
        lappend edges east
      }
      if {[$box yMax] == [$die yMax]} {
        lappend edges north
      }
      if {[$box yMin] == [$die yMin]} {
        lappend edges south
      }
      lassign $expected edge layer
      if {$edge ni $edges || [[$box getTechLayer] getName] ne $layer} {
        puts "pin $name on [join $edges /] [[$box getTechLayer] getName], expected $edge $layer"
        incr misplaced
      }
    }
  }
}
if {$misplaced} {
  error "$misplaced pin shapes of $design lie off their edge or layer"
}

# every M7 shape that the block draws: signal wires and vias, supply stubs and their vias, fill
set chip_shapes {}
set supply_shapes [dict create VDD {} VSS {}]
proc add_shape {net layer left bottom right top} {
  if {$layer eq $::chip_layer} {
    lappend ::chip_shapes [list $left $bottom $right $top]
  } elseif {$layer in $::supply_layers} {
    if {![dict exists $::supply_shapes $net]} {
      error "$net has a shape on [$layer getName], which carries supply pins only"
    }
    dict lappend ::supply_shapes $net [list [$layer getName] $left $bottom $right $top]
  }
}
proc add_via {net via x y} {
  foreach box [$via getBoxes] {
    add_shape $net [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [odb::dbWirePathShape_shape_get $step]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          add_via [$net getName] $via {*}[$shape getViaXY]
        } else {
          set box [$shape getBox]
          add_shape [$net getName] [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        add_via [$net getName] $via {*}[$box getViaXY]
      } else {
        add_shape [$net getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach fill [$block getFills] {
  set box [$fill getRect]
  add_shape fill [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the banks and cells draw nothing from M7 up, and their masters are not transformed here
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[[$box getTechLayer] getRoutingLevel] >= [$chip_layer getRoutingLevel]} {
        error "[$master getName] has shapes on [[$box getTechLayer] getName]"
      }
    }
  }
}

# shapes on one track, joined where they touch
proc join_runs {shapes} {
  set columns [dict create]
  foreach shape $shapes {
    lassign $shape left bottom right top
    dict lappend columns "$left $right" [list $bottom $top]
  }
  set joined {}
  dict for {column runs} $columns {
    lassign $column left right
    set runs [lsort -integer -index 0 $runs]
    lassign [lindex $runs 0] low high
    foreach run [lrange $runs 1 end] {
      lassign $run bottom top
      if {$bottom > $high} {
        lappend joined [list $left $low $right $high]
        set low $bottom
      }
      set high [expr {max($high, $top)}]
    }
    lappend joined [list $left $low $right $high]
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $joined]]
}

# supply pins are the M8 and M9 straps; vias inside a strap add nothing
proc straps {shapes} {
  set kept {}
  foreach shape [lsort -decreasing -command {apply {{a b} {
    expr {([lindex $a 3] - [lindex $a 1]) * ([lindex $a 4] - [lindex $a 2])
      - ([lindex $b 3] - [lindex $b 1]) * ([lindex $b 4] - [lindex $b 2])}
  }}} $shapes] {
    lassign $shape layer left bottom right top
    set inside 0
    foreach strap $kept {
      lassign $strap strap_layer strap_left strap_bottom strap_right strap_top
      if {$layer eq $strap_layer && $left >= $strap_left && $bottom >= $strap_bottom
          && $right <= $strap_right && $top <= $strap_top} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend kept $shape
    }
  }
  return $kept
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
proc rect {indent shape} {
  return "$indent RECT [join [lmap value $shape {microns $value}]] ;"
}

# stock abstract for the header and signal pins
set plain $view_dir/$design.plain.lef
write_abstract_lef -bloat_occupied_layers $plain
set channel [open $plain]
set text [read $channel]
close $channel
file delete $plain
foreach name {VDD VSS} {
  set start [string first "\n  PIN $name\n" $text]
  set stop [string first "\n  END $name\n" $text $start]
  if {$start < 0 || $stop < 0} {
    error "no $name pin in the stock abstract of $design"
  }
  set text [string replace $text $start+1 [expr {$stop + [string length "\n  END $name"]}]]
}
set start [string first "\n  OBS\n" $text]
set stop [string first "\n  END\n" $text $start]
if {$start < 0 || $stop < 0} {
  error "no obstruction section in the stock abstract of $design"
}
set covered {}
foreach {- name} [regexp -all -inline {LAYER (\S+)} [string range $text $start $stop]] {
  set layer [$tech findLayer $name]
  if {$layer ne $chip_layer && $layer ni $supply_layers} {
    lappend covered $name
  }
}

set lines {}
set counts {}
foreach name {VDD VSS} use {POWER GROUND} {
  set shapes [straps [dict get $supply_shapes $name]]
  lappend lines "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  foreach layer_name {M9 M8} {
    set layer_shapes [lsearch -all -inline -index 0 $shapes $layer_name]
    if {![llength $layer_shapes]} {
      error "$name has no $layer_name strap"
    }
    lappend lines "      LAYER $layer_name ;"
    foreach shape $layer_shapes {
      lappend lines [rect "       " [lrange $shape 1 end]]
    }
    lappend counts "$name $layer_name [llength $layer_shapes]"
  }
  lappend lines "    END" "  END $name"
}

# the outline is covered below M7, and M7 only where the block draws it
lappend lines "  OBS"
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach name $covered {
  lappend lines "    LAYER $name ;" [rect "     " $outline]
}
set chip_obstructions [join_runs $chip_shapes]
lappend lines "    LAYER [$chip_layer getName] ;"
foreach shape $chip_obstructions {
  lappend lines [rect "     " $shape]
}
lappend counts "[$chip_layer getName] obstructions [llength $chip_obstructions] from [llength $chip_shapes] shapes"

set channel [open $view_dir/$design.lef w]
puts -nonewline $channel [string range $text 0 $start]
puts -nonewline $channel [join $lines "\n"]
puts -nonewline $channel [string range $text $stop end]
close $channel
puts "abstract of $design: outline covered on [join $covered {, }]; [join $counts {, }]"
