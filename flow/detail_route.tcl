source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/10_trunks.odb

# every net around the clock trunks, which are routed already
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M5-M6
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set channel [open $report_dir/route_violations.txt w]
puts $channel "detailed route violations [drt::detailed_route_num_drvs]"
close $channel

# the kit has no antenna rules, so this finds nothing unless the LEF gains some
check_antennas -report_file $report_dir/antennas.rpt

write_db $build_dir/11_route.odb
