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

# The SDC's derates stay for the check arcs. The chip derates the model's clock to output arcs
# with its own derates, but never the margins of a check arc.
rename unset_timing_derate unset_sdc_derates
proc unset_timing_derate {} {}
read_model_constraints $::env(VIEW_SDC)
rename unset_timing_derate {}
rename unset_sdc_derates unset_timing_derate

# check arcs under the derates, as write_timing_model forms them
set margins [dict create]
foreach port [all_inputs -no_clocks] {
  foreach rf {rise fall} {
    foreach min_max {max min} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained] || [$end is_output_delay]} {
          continue
        }
        set path [$end path]
        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
        set latency [$end target_clk_delay]
        if {$min_max eq "max"} {
          set margin [expr {$data - $latency + [$end margin]}]
        } else {
          set margin [expr {$latency - $data + [$end margin]}]
        }
        dict set margins [get_full_name $port] [get_name [$end target_clk]] $rf $min_max [sta::time_sta_ui $margin]
      }
    }
  }
}

set model $view_dir/${design}_$corner.lib
unset_timing_derate
write_timing_model -library_name ${design}_$corner -cell_name $design $model
set channel [open $model]
set written [split [read $channel] "\n"]
close $channel

# Clock to output against the load on each output, early and late, without derates. The tables
# of write_timing_model lump the load at the driver and miss the wire behind it. The parasitics
# are read again for every load, because each net keeps the reduction of its first delay
# calculation.
set loads {0 5 10 20 40 80 160}
set outputs [lmap port [all_outputs] {get_full_name $port}]
set measured [dict create]
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $::env(VIEW_SPEF)
  sta::worst_slack_cmd max
  foreach name $outputs {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach rf {rise fall} {
      foreach min_max {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
        if {$path ne "NULL"} {
          dict lappend measured [list $name $rf $min_max cell] [sta::time_sta_ui [$path arrival]]
          dict lappend measured [list $name $rf $min_max transition] [sta::time_sta_ui [$vertex slew $rf $min_max]]
        }
      }
    }
  }
}
set measured [dict filter $measured script {key values} {expr {[llength $values] == [llength $loads]}}]

proc write_model {file library written margins measured loads min_max} {
  set derated 0
  set tables 0
  set kept {}
  set lines {}
  set type ""
  foreach line $written {
    switch -regexp -matchvar match -- $line {
      {^library \(} {
        set line "library ($library) \{"
      }
      {pin\("([^"]+)"\)} {
        set pin [lindex $match 1]
      }
      {^\s*capacitance : ([-0-9.]+);} {
        set load [lindex $match 1]
      }
      {related_pin : "([^"]+)";} {
        set clock [lindex $match 1]
      }
      {timing_type : (\w+);} {
        set type [lindex $match 1]
      }
      {^\s*(\w+)\(\w+\) \{} {
        set table [lindex $match 1]
        set rf [expr {[regexp {rise} $table] ? "rise" : "fall"}]
        set kind [expr {[regexp {transition} $table] ? "transition" : "cell"}]
      }
      {^(\s*index_1\(")[^"]*("\);)$} {
        lassign $match - head tail
        if {[string match *_edge $type] && [dict exists $measured [list $pin $rf $min_max $kind]]} {
          set line $head[join [lmap extra $loads {format %.5f [expr {$load + $extra}]}] ,]$tail
        }
      }
      {^(\s*values\(")[^"]*("\);)$} {
        lassign $match - head tail
        if {[regexp {^(setup|hold)_} $type -> check]} {
          set side [expr {$check eq "setup" ? "max" : "min"}]
          if {[dict exists $margins $pin $clock $rf $side]} {
            set line [format "%s%.5f%s" $head [dict get $margins $pin $clock $rf $side] $tail]
            incr derated
          } else {
            lappend kept "$pin $check $rf"
          }
        } elseif {[string match *_edge $type]} {
          if {[dict exists $measured [list $pin $rf $min_max $kind]]} {
            set values [dict get $measured [list $pin $rf $min_max $kind]]
            set line $head[join [lmap value $values {format %.5f $value}] ,]$tail
            incr tables
          } else {
            lappend kept "$pin $table"
          }
        }
      }
    }
    lappend lines $line
  }
  if {!$derated || !$tables} {
    error "$file: $derated check tables derated and $tables output tables measured"
  }
  set channel [open $file w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  puts "[file tail $file]: $derated check tables derated, $tables clock to output tables measured"
  if {[llength $kept]} {
    puts "[file tail $file]: left as written: [join $kept {, }]"
  }
}

write_model $model ${design}_$corner $written $margins $measured $loads max
write_model $view_dir/${design}_${corner}_early.lib ${design}_${corner}_early $written $margins $measured $loads min
puts "timing models $corner of $design from [file tail $::env(VIEW_SOURCE)] and [file tail $::env(VIEW_SPEF)]"
