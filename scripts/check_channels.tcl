read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "check_channels: $::env(CHECK_ODB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

set limit_um 12
if {[info exists ::env(CHANNEL_LIMIT_UM)]} {
  set limit_um $::env(CHANNEL_LIMIT_UM)
}
if {![string is double -strict $limit_um] || $limit_um <= 0} {
  error "check_channels: CHANNEL_LIMIT_UM $limit_um is not a width"
}
set limit [expr {round($limit_um * $dbu)}]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# block masters from the kit are its SRAMs, every other one is a hardened bank
set kit_macros [dict create]
foreach path [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lef/*.lef] {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  foreach {- name} [regexp -all -inline -line {^MACRO\s+(\S+)} $text] {
    dict set kit_macros $name 1
  }
}
if {![dict size $kit_macros]} {
  error "check_channels: no macros in the kit's LEF files"
}

set banks {}
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[dict exists $kit_macros [$master getName]]} {
    incr srams
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![$inst isPlaced]} {
    error "check_channels: bank $name ([$master getName]) is not placed"
  }
  set box [$inst getBBox]
  lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
}
puts "banks [llength $banks], kit macros left out $srams"
if {[llength $banks] < 2} {
  error "check_channels: [$block getName] has fewer than two banks"
}

# rows of banks whose outlines overlap vertically, from the bottom
set rows {}
set row {}
foreach bank [lsort -integer -index 1 $banks] {
  lassign $bank - bottom - top
  if {[llength $row] && $bottom >= $row_top} {
    lappend rows [list $row_bottom $row_top $row]
    set row {}
  }
  if {![llength $row]} {
    set row_bottom $bottom
    set row_top $top
  }
  lappend row $bank
  set row_top [expr {max($row_top, $top)}]
}
lappend rows [list $row_bottom $row_top $row]

set index 0
set row_of [dict create]
foreach entry $rows {
  lassign $entry bottom top members
  incr index
  set names {}
  foreach bank [lsort -integer -index 0 $members] {
    dict set row_of [lindex $bank 4] $index
    lappend names [lindex $bank 4]
  }
  puts "row $index: y [microns $bottom] to [microns $top], [join $names]"
}

# the spine is the widest gap between rows
set spine 0
set spine_width -1
set tied 0
for {set index 1} {$index < [llength $rows]} {incr index} {
  set gap [expr {[lindex $rows $index 0] - [lindex $rows [expr {$index - 1}] 1]}]
  puts "gap between rows $index and [expr {$index + 1}]: [microns $gap] um"
  if {$gap > $spine_width} {
    set spine $index
    set spine_width $gap
    set tied 0
  } elseif {$gap == $spine_width} {
    set tied 1
  }
}
if {$tied} {
  error "check_channels: two gaps between rows are equally wide, so the spine is not known"
}
if {$spine} {
  puts [format "spine: between rows %d and %d, y %s to %s, %.2f um (widest gap between rows)" \
    $spine [expr {$spine + 1}] [microns [lindex $rows [expr {$spine - 1}] 1]] \
    [microns [lindex $rows $spine 0]] [expr {double($spine_width) / $dbu}]]
} else {
  puts "spine: none, one row of banks"
}

set channels 0
set failures 0
set widest 0
proc measure {first second axis from to} {
  set width [expr {$to - $from}]
  if {$width < 0} {
    error "check_channels: $first and $second overlap"
  }
  incr ::channels
  set ::widest [expr {max($::widest, $width)}]
  set verdict ""
  if {$width > $::limit} {
    incr ::failures
    set verdict "  over $::limit_um um"
  }
  puts [format "channel: %s | %s  %s %s to %s  %.2f um%s" $first $second $axis \
    [microns $from] [microns $to] [expr {double($width) / $::dbu}] $verdict]
}

# neighbours in a row
foreach entry $rows {
  set members [lsort -integer -index 0 [lindex $entry 2]]
  for {set index 1} {$index < [llength $members]} {incr index} {
    lassign [lindex $members [expr {$index - 1}]] - - right - west
    lassign [lindex $members $index] left - - - east
    measure $west $east x $right $left
  }
}

# next bank above in a column, unless the spine lies between
foreach bank $banks {
  lassign $bank left - right top name
  set above {}
  foreach other $banks {
    lassign $other other_left other_bottom other_right
    if {$other_bottom < $top || $other_left >= $right || $other_right <= $left} {
      continue
    }
    if {![llength $above] || $other_bottom < [lindex $above 1]} {
      set above $other
    }
  }
  if {![llength $above]} {
    continue
  }
  set upper [lindex $above 4]
  if {[dict get $row_of $name] <= $spine && [dict get $row_of $upper] > $spine} {
    continue
  }
  measure $name $upper y $top [lindex $above 1]
}

if {!$channels} {
  error "check_channels: no plain channel between banks"
}
puts "plain_channels $channels"
puts "channel_limit_um $limit_um"
puts [format "channel_width_max_um %.2f" [expr {double($widest) / $dbu}]]
puts "channel_failures $failures"
if {$failures} {
  exit 1
}
