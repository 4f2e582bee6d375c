# stages 301 and 302 of chain 76 trade places: the chain keeps its length, and each link keeps
# whatever buffers the later stages put on it
set flops [dict get $chains 76]
set stages {}
foreach stage {301 302 303} {
  set inst [$block findInst [lindex $flops $stage]]
  if {$inst eq "NULL"} {
    error "scan_shift_reorder: stage $stage of chain 76 is not in the database"
  }
  lappend stages $inst
}
lassign $stages first second after
set into_first [[$first findITerm SI] getNet]
set into_second [[$second findITerm SI] getNet]
set into_after [[$after findITerm SI] getNet]

[$second findITerm SI] connect $into_first
[$first findITerm SI] connect $into_after
[$after findITerm SI] connect $into_second
