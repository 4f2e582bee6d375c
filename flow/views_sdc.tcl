source [file join [file dirname [info script]] common.tcl]

set view_dir [file normalize $::env(VIEW_DIR)]
file mkdir $view_dir
read_db $::env(VIEW_SOURCE)

source [file join [file dirname [info script]] corners_top.tcl]
read_spef -corner slow $::env(VIEW_SPEF)
read_spef -corner fast $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The port budgets count from a register near the mean clock arrival at both corners. write_sdc
# names it as a reference pin, so the written file needs neither the sign-off helper nor a session
# that measures the tree.
set sdc_file $view_dir/[file tail $::env(VIEW_SDC)]
write_sdc -no_timestamp -digits 3 $sdc_file
set channel [open $sdc_file]
set text [read $channel]
close $channel
set references {}
foreach {- pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
  lappend references $pin
}
puts "constraints [file tail $sdc_file]: [llength [split $text \n]] lines, reference pins [join [lsort -unique $references] {, }]"
