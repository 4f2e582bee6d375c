read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "check_slvt: $::env(CHECK_ODB) holds no block"
}

set limit_pct 28
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  set limit_pct $::env(SLVT_LIMIT_PCT)
}
if {![string is double -strict $limit_pct] || $limit_pct < 0} {
  error "check_slvt: SLVT_LIMIT_PCT $limit_pct is not a percentage"
}

# flavour by the suffix of the kit's cell names
set flavours {L LVT R RVT SL SLVT SRAM SRAM}
set counts [dict create]
foreach {suffix flavour} $flavours {
  dict set counts $flavour 0
}
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {![$master isCore] && ![$master isEndCap]} {
    lappend unknown "[$master getName] ($type)"
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [$master isEndCap]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> suffix]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts [dict get $flavours $suffix]
}

set unknown [lsort -unique $unknown]
foreach name $unknown {
  puts "slvt: no threshold voltage flavour for master $name"
}
if {[llength $unknown]} {
  error "check_slvt: masters without a flavour: [llength $unknown]"
}

set total 0
dict for {flavour count} $counts {
  incr total $count
}
if {!$total} {
  error "check_slvt: [$block getName] has no standard cells"
}

puts "design [$block getName]"
puts "macros $macros"
puts "physical_only_cells $physical"
puts "standard_cells $total"
dict for {flavour count} $counts {
  puts [format "vt %-4s %8d %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
set failures [expr {$share > $limit_pct}]
puts [format "slvt_limit_pct %s" $limit_pct]
puts [format "slvt_share_pct %.1f" $share]
puts "slvt_failures $failures"
if {$failures} {
  exit 1
}
