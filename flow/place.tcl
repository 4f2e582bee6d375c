source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/6_pins.odb
foreach lib [concat $lvt_slow_libs $slvt_slow_libs $macro_libs] {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
# scan enable is left free while the design is built, so its tree is buffered and shift paths
# are repaired along with the functional ones
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
if {[info exists ::env(ROUTING_LAYERS)]} {
  set_routing_layers -signal $::env(ROUTING_LAYERS)
}
# the platform estimates clock wires at 51 ohm/um, M5 (where the bank's clock runs) has 19
set_wire_rc -clock -layer M5

# SLVT is held back for timing repair, so buffering and sizing start from LVT
set_dont_use $dont_use_cells
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells

set channel [open $build_dir/4_taps.padding]
set padded [split [string trim [read $channel]]]
close $channel
set_placement_padding -masters $padded -left 1 -right 1

# abc's fanout buffers go, repair_design buffers again from the placement
remove_buffers

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# a level's own moves before repair
if {[info exists ::env(PLACE_MOVES)]} {
  source $::env(PLACE_MOVES)
}

estimate_parasitics -placement
repair_design

# setup repair at the slow corner, now with SLVT
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 0

detailed_placement
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/7_place.odb
