source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/10_grt.odb

# the guides of the global route are kept in the database
set_routing_layers -signal $::env(ROUTING_LAYERS)
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set channel [open $report_dir/route_violations.txt w]
puts $channel "detailed route violations [drt::detailed_route_num_drvs]"
close $channel

# the kit has no antenna rules, so this finds nothing unless the LEF gains some
check_antennas -report_file $report_dir/antennas.rpt

write_db $build_dir/11_route.odb
