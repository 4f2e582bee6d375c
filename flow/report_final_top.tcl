source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(MODE)

source [file join [file dirname [info script]] corners_top.tcl]
source $platform_dir/setRC.tcl

# parasitics from the routed wires with the platform's extraction rules, loaded at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/final_$mode.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
file delete $spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# setup at the slow corner, hold at both
set prefix $report_dir/final_$mode
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${prefix}_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

proc slack_ps {side corner} {
  set worst [sta::worst_slack_scene [sta::find_scene $corner] $side]
  set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
  return [list [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

set summary [open ${prefix}_timing.rpt w]
puts $summary "mode $mode, parasitics extracted from the routed database"
lassign [slack_ps max slow] worst total
puts $summary [format "setup slow: worst slack %.1f ps, total negative slack %.1f ps" $worst $total]
foreach corner {slow fast} {
  lassign [slack_ps min $corner] worst total
  puts $summary [format "hold %s: worst slack %.1f ps, total negative slack %.1f ps" $corner $worst $total]
}
close $summary

if {$mode ne "func"} {
  exit
}

# clock arrival at the top's registers, at the registers on port paths, and at the banks' own
# registers (arrival at the bank pin plus the insertion delay of the bank's view at that corner)
proc view_insertion {lib_file pin_name} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  set stop [string first "\n    pin(" $text $start+1]
  set pin [string range $text $start $stop]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {$start < 0 || ![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $pin -> value]} {
      error "no $type rise for $pin_name in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

set arrivals [::clock_arrival::latencies [list pcache_bank]]
set port_registers [dict create]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {scan_en core_rst_n reg_rst_n}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock"] {
      dict set port_registers [get_full_name $clock_pin] 1
    }
  }
}

set clock_report [open $report_dir/final_clock.rpt w]
set slow_view [lindex $::env(BLOCK_LIBS) 0]
foreach corner {slow fast} view [list $slow_view [string map {_SS.lib _FF.lib} $slow_view]] {
  dict for {clock pins} $arrivals {
    set all {}
    set ported {}
    dict for {pin corners} $pins {
      set time [sta::time_sta_ui [dict get $corners $corner]]
      lappend all $time
      if {[dict exists $port_registers [get_full_name $pin]]} {
        lappend ported $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts $clock_report [format "%s %s: %d top registers, insertion min %.1f mean %.1f max %.1f ps" $corner $clock \
      [llength $all] [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all]]
    if {[llength $ported]} {
      puts $clock_report [format "%s %s: %d registers on port paths, %.1f to %.1f ps from the mean" $corner $clock \
        [llength $ported] [expr {[tcl::mathfunc::min {*}$ported] - $mean}] [expr {[tcl::mathfunc::max {*}$ported] - $mean}]]
    }
  }
  set insertion [view_insertion $view core_clk]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pcache_bank"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/core_clk"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set at_pin [sta::time_sta_ui [dict get $times core_clk $corner]]
    lappend banks [expr {$at_pin + $insertion}]
    puts $clock_report [format "%s core_clk: %s pin %.1f ps, with the view's %.1f ps inside the bank %.1f ps" $corner \
      [$inst getName] $at_pin $insertion [expr {$at_pin + $insertion}]]
  }
  puts $clock_report [format "%s core_clk: bank registers %.1f to %.1f ps, spread %.1f ps" $corner \
    [tcl::mathfunc::min {*}$banks] [tcl::mathfunc::max {*}$banks] \
    [expr {[tcl::mathfunc::max {*}$banks] - [tcl::mathfunc::min {*}$banks]}]]
}
close $clock_report
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1 >> $report_dir/final_clock.rpt
  report_clock_skew -hold -scenes $corner -digits 1 >> $report_dir/final_clock.rpt
}

# supply shapes of the top over a bank below M7 must stand on a pin of the bank of their own net,
# since everything else there lies in the bank's obstruction
set checked 0
set stray 0
set pin_shapes [dict create]
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pcache_bank"} {
    continue
  }
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        switch [$inst getOrient] {
          R0 {set low [expr {$y + [$box yMin]}]}
          MX {set low [expr {$y + $height - [$box yMax]}]}
          default {error "[$inst getName] is placed [$inst getOrient]"}
        }
        dict lappend pin_shapes "[[$iterm getNet] getName] [[$box getTechLayer] getName]" \
          [list [expr {$x + [$box xMin]}] $low [expr {$x + [$box xMax]}] [expr {$low + [$box getDY]}]]
      }
    }
  }
  lappend bank_boxes [$inst getBBox]
}
proc supply_shapes {box} {
  if {![$box isVia]} {
    return [list [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  lassign [$box getViaXY] x y
  set shapes {}
  foreach shape [$via getBoxes] {
    lappend shapes [list [$shape getTechLayer] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
      [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
  }
  return $shapes
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      foreach shape [supply_shapes $box] {
        lassign $shape layer x0 y0 x1 y1
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 6} {
          continue
        }
        set inside 0
        foreach bank $bank_boxes {
          if {$x0 < [$bank xMax] && $x1 > [$bank xMin] && $y0 < [$bank yMax] && $y1 > [$bank yMin]} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          continue
        }
        incr checked
        set landed 0
        set key "$net_name [$layer getName]"
        foreach pin [expr {[dict exists $pin_shapes $key] ? [dict get $pin_shapes $key] : {}}] {
          lassign $pin left bottom right top
          if {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} {
            set landed 1
            break
          }
        }
        if {!$landed} {
          incr stray
        }
      }
    }
  }
}
set via_report [open $report_dir/final_bank_supply.rpt w]
puts $via_report "supply shapes of the top on M1 to M6 over the banks $checked"
puts $via_report "supply shapes over the banks off a bank pin of their net $stray"
close $via_report
if {!$checked || $stray} {
  error "$stray of $checked supply shapes over the banks miss the banks' pins"
}

# area, utilization (cells over core less macros, taps and filler excluded) and SLVT share
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set slvt 0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr fillers
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set area_report [open $report_dir/final_area.rpt w]
puts $area_report [format "die %.2f x %.2f um, core area %.1f um2, bank area %.1f um2" \
  [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}] \
  $core_area $macro_area]
puts $area_report [format "standard cell area %.1f um2 in %d cells, %d filler cells" $cell_area $cells $fillers]
puts $area_report [format "utilization %.1f%% (cells over core less banks, taps and filler excluded)" \
  [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts $area_report [format "SLVT cells %d of %d, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $area_report
report_cell_usage -verbose -file $report_dir/final_cells.rpt
