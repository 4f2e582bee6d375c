source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/11_fix.odb
set block [ord::get_db_block]

# filler in every row gap, padding sites included, in both Vt flavours so that each gap takes
# the implant of its neighbours. decap cells stay out, because cells added after routing must
# have no metal beyond the rails.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# the clock tree's cells are marked do not touch while timing is repaired, which global_connect
# would skip. The mark is of no further use once the design is routed.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins are left unconnected"
}

# the power grid script opens one special wire for every strap it tries, and some stay empty. An
# empty ROUTED statement in the DEF stops the GDS reader, so they go.
set empty 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    if {![llength [$swire getWires]]} {
      odb::dbSWire_destroy $swire
      incr empty
    }
  }
}
puts "empty special wires removed: $empty"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
