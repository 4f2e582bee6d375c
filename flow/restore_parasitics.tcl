# Extracted parasitics back on resized cells' nets.
#
# A repair on a routed database times the nets that it edits from placement estimates, and a
# resized cell's nets are among them, although its wires stay as they were routed. On the top's
# wide fan-out trees those estimates run far too fast: on the ECO database of run top-fix-fourth a
# clock gate's enable path read +56.7 ps after the setup repair and -3.1 ps once the nets of the
# cells that the repair had resized took their extracted parasitics back. These procedures give
# every net whose pins are the same as when the parasitics were extracted, and which meets a
# resized cell, its extracted network again. Nets with new or moved pins keep their estimates.

# net name (escapes removed) -> sorted list of its cells' pins and ports
proc net_pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [string map {\\ ""} [$net getName]] [net_pin_list $net]
    }
  }
  return $pins
}

# the nets that meet a cell whose master differs from masters_before and whose pins are those of
# pins_before
proc resized_nets {block pins_before masters_before} {
  set names [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set net_name [string map {\\ ""} [$net getName]]
      if {![dict exists $names $net_name] && [dict exists $pins_before $net_name]
          && [net_pin_list $net] eq [dict get $pins_before $net_name]} {
        dict set names $net_name 1
      }
    }
  }
  return $names
}

# writes the header, name map and D_NET sections of the named nets of SPEF file in to out;
# returns the number of sections written
proc spef_subset {in out names} {
  set channel [open $in]
  set text [read $channel]
  close $channel
  set first [string first "\n*D_NET " $text]
  set map_start [string first "\n*NAME_MAP\n" $text]
  set map_end [string first "\n*PORTS\n" $text]
  if {$first < 0 || $map_start < 0 || $map_end < 0 || $map_end > $first} {
    error "restore: $in has no name map, ports and D_NET sections in that order"
  }
  set ids [dict create]
  foreach line [split [string range $text [expr {$map_start + 11}] [expr {$map_end - 1}]] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^\*([0-9]+) (\S+)$} $line -> id name]} {
      error "restore: unparsed name map line in $in: $line"
    }
    if {[dict exists $names [string map {\\ ""} $name]]} {
      dict set ids $id 1
    }
  }
  set channel [open $out w]
  puts -nonewline $channel [string range $text 0 $first]
  set written 0
  set position [expr {$first + 1}]
  set length [string length $text]
  while {$position < $length} {
    set end [string first "\n*END\n" $text $position]
    if {$end < 0 || ![regexp -start $position {\A\*D_NET \*([0-9]+) } $text -> id]} {
      close $channel
      error "restore: unparsed D_NET section at character $position of $in"
    }
    if {[dict exists $ids $id]} {
      puts $channel [string range $text $position [expr {$end + 5}]]
      incr written
    }
    set position [expr {$end + 6}]
    while {$position < $length && [string index $text $position] eq "\n"} {
      incr position
    }
  }
  close $channel
  return $written
}

# reads the extracted parasitics of the resized cells' nets into both corners; returns their count
proc restore_resized_nets {block spef pins_before masters_before} {
  set names [resized_nets $block $pins_before $masters_before]
  set subset [file rootname $spef]_resized.spef
  set written [spef_subset $spef $subset $names]
  if {$written != [dict size $names]} {
    error "restore: [dict size $names] resized cells' nets, [expr {$written}] of them in $spef"
  }
  if {$written} {
    read_spef -name slow $subset
    read_spef -name fast $subset
  }
  file delete $subset
  return $written
}
