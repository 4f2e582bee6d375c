source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] trunk_wires.tcl]

# The bank's route stage by default; the top's fix stage names its own databases, report and
# layers.
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set source [setting ROUTE_SOURCE $build_dir/10_trunks.odb]
set output [setting ROUTE_OUTPUT $build_dir/11_route.odb]
set report [setting ROUTE_REPORT route]
set signal_layers [setting ROUTING_LAYERS M2-[setting MAX_LAYER M6]]
set clock_layers [setting CLOCK_LAYERS M5-M6]
set note [setting ROUTE_NOTE ""]

read_db $source
set block [ord::get_db_block]

# every net around the clock trunks. Drawn trunks come with their chains and are held meanwhile.
set chain_file [file rootname $source].chains
set drawn [file exists $chain_file]
if {$drawn} {
  set held [hold_trunks $block $chain_file]
  puts "clock trunks held as [llength $held] obstructions"
}
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $report_dir/${report}_drc.rpt -verbose 1
if {$drawn} {
  puts "clock trunks released: [release_trunks $block $chain_file $held]"
}

check_routed_wires $block
set channel [open $report_dir/route_violations.txt w]
puts $channel [string trimright "detailed route violations [drt::detailed_route_num_drvs] $note"]
close $channel

# the kit has no antenna rules, so this finds nothing unless the LEF gains some
check_antennas -report_file $report_dir/antennas.rpt

write_db $output
