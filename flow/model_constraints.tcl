# The SDC drives every input, clocks included, and write_timing_model would count a clock port's
# driving cell into every arc, so clock ports are left out of set_driving_cell. The derates are
# unset before the model is written, since the level above applies its own to the model's arcs.
proc read_model_constraints {sdc_file} {
  rename ::set_driving_cell ::set_driving_cell_all
  proc ::set_driving_cell {args} {
    set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] in $data_inputs} {
        lappend ports $port
      }
    }
    if {[llength $ports]} {
      set_driving_cell_all {*}[lrange $args 0 end-1] $ports
    }
  }
  read_sdc $sdc_file
  unset_timing_derate
}
