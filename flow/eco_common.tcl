# Shared by the ECO stages of both levels.

# Only new and resized cells move in legalization, so the routes of every other cell stay valid.
# Nets on the pins of new, resized or moved cells are routed again. The incremental global route
# keeps every other net's guides; with the global route stage's layer adjustments it gave no
# detoured guides on the ECO'd third routed top (the ECO stage's first form, without them, gave
# 46 nets detoured guides on that top).
proc legalize_and_route {block before congestion_file label} {
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set rerouted [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} {
        continue
      }
      dict set rerouted [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "$label: [llength $changed] cells added or resized, [dict size $rerouted] nets routed again"
  global_route -end_incremental -congestion_report_file $congestion_file
}

proc masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
