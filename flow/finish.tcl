source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/11_eco.odb
set block [ord::get_db_block]

# filler in every row gap, padding sites included. decap cells stay out, because cells added
# after routing must have no metal beyond the rails.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# empty row sites left after fill
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set cell [$inst getBBox]
    dict lappend placed [$cell yMin] [list [$cell xMin] [$cell xMax]]
  }
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [$box xMin]
  set cells {}
  if {[dict exists $placed [$box yMin]]} {
    set cells [lsort -integer -index 0 [dict get $placed [$box yMin]]]
  }
  foreach cell $cells {
    lassign $cell left right
    if {$right <= [$box xMin] || $left >= [$box xMax]} {
      continue
    }
    if {$left > $x} {
      incr gaps [expr {($left - $x) / $site_width}]
    }
    set x [expr {max($x, $right)}]
  }
  if {[$box xMax] > $x} {
    incr gaps [expr {([$box xMax] - $x) / $site_width}]
  }
}
puts "empty row sites after fill: $gaps"
if {$gaps} {
  error "$gaps row sites are left without filler"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
