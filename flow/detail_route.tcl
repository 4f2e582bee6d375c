source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] trunk_wires.tcl]

read_db $build_dir/10_trunks.odb
set block [ord::get_db_block]

# every net around the clock trunks. Drawn trunks come with their chains and are held meanwhile.
set chain_file $build_dir/10_trunks.chains
set drawn [file exists $chain_file]
if {$drawn} {
  set held [hold_trunks $block $chain_file]
  puts "clock trunks held as [llength $held] obstructions"
}
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M5-M6
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
if {$drawn} {
  puts "clock trunks released: [release_trunks $block $chain_file $held]"
}
set channel [open $report_dir/route_violations.txt w]
puts $channel "detailed route violations [drt::detailed_route_num_drvs]"
close $channel

# the kit has no antenna rules, so this finds nothing unless the LEF gains some
check_antennas -report_file $report_dir/antennas.rpt

write_db $build_dir/11_route.odb
