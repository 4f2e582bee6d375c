source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] model_constraints.tcl]

set corner $::env(VIEW_CORNER)
set view_dir [file normalize $::env(VIEW_DIR)]
file mkdir $view_dir
read_db $::env(VIEW_SOURCE)

# one corner a session, or every model takes the slow clock to output
foreach lib [concat $lvt_slow_libs $slvt_slow_libs $macro_libs] {
  read_liberty [string map [list _SS_ _${corner}_ _SS.lib _${corner}.lib] $lib]
}
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

read_model_constraints $::env(VIEW_SDC)

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts "timing model $corner of $design from [file tail $::env(VIEW_SOURCE)] and [file tail $::env(VIEW_SPEF)]"
