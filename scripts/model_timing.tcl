source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(TIMING_CORNER)
set port_patterns $::env(TIMING_PORTS)
set work_dir [file normalize $::env(TIMING_DIR)]
file mkdir $work_dir
set routed_file $work_dir/routed_$corner.txt
set model_file $work_dir/model_$corner.txt

# the late and early models in a wrapper of their ports, or the routed top through the bank's views
set model [info exists ::env(TIMING_MODEL)]
if {$model} {
  foreach lib $lvt_slow_libs {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
  }
  read_liberty -max $::env(TIMING_MODEL)
  read_liberty -min $::env(TIMING_EARLY_MODEL)
  set ports {}
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    set name [get_name $pin]
    if {[string first {[} $name] >= 0} {
      continue
    }
    set range ""
    if {[$pin is_bus]} {
      set members [$pin member_iterator]
      set bits {}
      while {[$members has_next]} {
        lappend bits [get_name [$members next]]
      }
      $members finish
      regexp {\[(\d+)\]$} [lindex $bits 0] -> from
      regexp {\[(\d+)\]$} [lindex $bits end] -> to
      set range "\[$from:$to\]"
    }
    lappend ports [list [get_property $pin direction] $range $name]
  }
  set wrapper $work_dir/${design}_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${design}_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    puts $channel "  [lindex $port 0] [lindex $port 1] [lindex $port 2];"
  }
  set connections [lmap port $ports {string cat . [lindex $port 2] ( [lindex $port 2] )}]
  puts $channel "  $design u_$design ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${design}_wrapper
} else {
  read_db $::env(TIMING_SOURCE)
  foreach lib [concat $lvt_slow_libs $slvt_slow_libs $macro_libs] {
    read_liberty [string map [list _SS_ _${corner}_ _SS.lib _${corner}.lib] $lib]
  }
  read_spef $::env(TIMING_SPEF)
}

# The budgets count from the clock arrival at a reference register. The model has no registers,
# so there each budget is moved by that register's arrival in the routed top, late for setup and
# early for hold, as the routed checks take it on inputs and outputs alike.
set channel [open $::env(TIMING_SDC)]
set constraints [read $channel]
close $channel
if {$model} {
  set channel [open $routed_file]
  set arrivals [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "reference"} {
      dict set arrivals [lindex $line 1] [lrange $line 2 3]
    }
  }
  close $channel
  proc moved {command args} {
    set index [lsearch -exact $args -reference_pin]
    if {$index < 0} {
      return [$command {*}$args]
    }
    set reference [lindex $args $index+1]
    if {![dict exists $::arrivals $reference]} {
      error "no routed arrival at the reference pin $reference"
    }
    lassign [dict get $::arrivals $reference] early late
    set args [lreplace $args $index $index+1]
    set shift [expr {"-max" in $args ? $late : $early}]
    if {$command eq "set_output_delay_sdc"} {
      set shift [expr {-$shift}]
    }
    set delay [expr {[lindex $args 0] + $shift}]
    return [$command $delay {*}[lrange $args 1 end]]
  }
  rename set_input_delay set_input_delay_sdc
  rename set_output_delay set_output_delay_sdc
  proc set_input_delay {args} {
    moved set_input_delay_sdc {*}$args
  }
  proc set_output_delay {args} {
    moved set_output_delay_sdc {*}$args
  }
  regsub -all -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $constraints {-reference_pin {\1}} constraints
  set constraints [string map [list "current_design $design" "current_design ${design}_wrapper"] $constraints]
  set sdc_file $work_dir/${design}_model.sdc
  set channel [open $sdc_file w]
  puts -nonewline $channel $constraints
  close $channel
  read_sdc $sdc_file
} else {
  read_sdc $::env(TIMING_SDC)
  source /opt/signoff/sdc.tcl
}

# worst setup and hold slack at each port
set ports {}
foreach pattern $port_patterns {
  lappend ports {*}[get_ports $pattern]
}
set ports [lsort -unique -dictionary [lmap port $ports {get_full_name $port}]]
if {![llength $ports]} {
  error "no port matches $port_patterns"
}
set channel [open [expr {$model ? $model_file : $routed_file}] w]
foreach name $ports {
  set port [get_ports $name]
  puts $channel [format "%s %s %s %s" $name [get_property $port direction] [get_property $port slack_max] \
    [get_property $port slack_min]]
}
if {!$model} {
  set references {}
  foreach {- name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $constraints] {
    lappend references $name
  }
  foreach name [lsort -unique $references] {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set times [dict create min {} max {}]
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        dict lappend times $side [sta::time_sta_ui $time]
      }
    }
    puts $channel [format "reference %s %s %s" $name [tcl::mathfunc::min {*}[dict get $times min]] \
      [tcl::mathfunc::max {*}[dict get $times max]]]
  }
}
close $channel
puts "port slacks $corner [expr {$model ? "model" : "routed"}]: [llength $ports] ports"
if {!$model} {
  exit
}

# model against the routed top, by port group
set period [get_property [get_clocks $::env(TIMING_CLOCK)] period]
set limit [expr {max(1.0, 0.02 * $period)}]
proc table {file} {
  set channel [open $file]
  set rows [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 4 && [lindex $line 0] ne "reference"} {
      dict set rows [lindex $line 0] [lrange $line 1 3]
    }
  }
  close $channel
  return $rows
}
set routed [table $routed_file]
set modelled [table $model_file]
set failures 0
puts [format "%-12s %-6s %-6s %-5s %6s %10s %10s %10s  %s" ports direction check corner count routed model \
  "worst diff" "worst port"]
foreach pattern $port_patterns {
  if {![llength [lsearch -all [dict keys $modelled] $pattern]]} {
    error "no port matches $pattern"
  }
  foreach direction {input output} {
  foreach check {setup hold} column {1 2} {
    set count 0
    set worst_routed ""
    set worst_model ""
    set worst_difference -1
    set worst_port ""
    foreach name [dict keys $modelled] {
      if {![string match $pattern $name] || [lindex [dict get $modelled $name] 0] ne $direction} {
        continue
      }
      if {![dict exists $routed $name]} {
        error "no routed slack for $name"
      }
      set routed_slack [lindex [dict get $routed $name] $column]
      set model_slack [lindex [dict get $modelled $name] $column]
      if {![string is double -strict $routed_slack] || ![string is double -strict $model_slack]} {
        error "$name has no $check slack (routed $routed_slack, model $model_slack)"
      }
      incr count
      set worst_routed [expr {$worst_routed eq "" ? $routed_slack : min($worst_routed, $routed_slack)}]
      set worst_model [expr {$worst_model eq "" ? $model_slack : min($worst_model, $model_slack)}]
      set difference [expr {$model_slack - $routed_slack}]
      if {abs($difference) > $limit} {
        incr failures
      }
      if {abs($difference) > abs($worst_difference) || $worst_port eq ""} {
        set worst_difference $difference
        set worst_port $name
      }
    }
    if {!$count} {
      continue
    }
    puts [format "%-12s %-6s %-6s %-5s %6d %10.1f %10.1f %+10.1f  %s" $pattern $direction $check $corner $count \
      $worst_routed $worst_model $worst_difference $worst_port]
  }
  }
}
puts [format "model_timing_%s_disagreements %d (limit %.1f ps)" $corner $failures $limit]
if {$failures} {
  exit 1
}
