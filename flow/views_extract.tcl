source [file join [file dirname [info script]] common.tcl]

set view_dir [file normalize $::env(VIEW_DIR)]
file mkdir $view_dir
read_db $::env(VIEW_SOURCE)
set block [ord::get_db_block]

# netlist with the supply pins of the abstract; filler has no devices and stays out
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $fillers $view_dir/$design.v

# the kit's rules hold one extraction corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/$design.spef
puts "netlist and parasitics of $design from [file tail $::env(VIEW_SOURCE)], [llength $fillers] filler masters left out"
