set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "fail: $message"
}

# a report's text, kept in the report folder
proc report_text {args} {
  global report_dir
  sta::redirect_string_begin
  {*}$args
  set text [sta::redirect_string_end]
  set file [open $report_dir/reports.txt a]
  puts $file "$args\n$text"
  close $file
  return $text
}

# the number that a report line gives, or a failure when the line is missing or holds no number
proc figure {text pattern label} {
  global report_dir
  if {![regexp -line $pattern $text -> number] || ![string is double -strict $number]} {
    fail "$label: no figure in the report (see $report_dir/reports.txt)"
    return ""
  }
  return $number
}

proc stop {} {
  global failures
  puts "flat_timing_failures $failures"
  exit [expr {$failures > 0}]
}

# inputs
foreach name {FLAT_TOP FLAT_BANK FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF FLAT_BANK_SPEF FLAT_SDC FLAT_LIBS
              FLAT_MODE FLAT_CORNER FLAT_SKEW_LIMIT_PS FLAT_INSERTION_LIMIT_PS FLAT_REPORT_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
if {$failures} {
  stop
}
set top $::env(FLAT_TOP)
set bank $::env(FLAT_BANK)
set corner $::env(FLAT_CORNER)
set skew_limit $::env(FLAT_SKEW_LIMIT_PS)
set insertion_limit $::env(FLAT_INSERTION_LIMIT_PS)
set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir
file delete $report_dir/reports.txt
foreach file [concat $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_BANK_SPEF) \
                $::env(FLAT_SDC) $::env(FLAT_LIBS)] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
if {$corner ni {SS TT FF}} {
  fail "no corner $corner (SS, TT or FF)"
}
foreach limit {skew_limit insertion_limit} {
  if {![string is double -strict [set $limit]]} {
    fail "$limit is no number: [set $limit]"
  }
}
if {$failures} {
  stop
}
puts "flat timing of $top, mode $::env(FLAT_MODE), corner $corner"

# libraries and netlists
sta::suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  fail "the Liberty time unit is not 1 ps"
  stop
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top

# Filler and tap cells have no Liberty view and link as black boxes. Having no pins, they take no part in
# timing, so only a black box with pins counts as unlinked.
set libraries [sta::library_iterator]
while {[$libraries has_next]} {
  foreach cell [[$libraries next] find_cells_matching * 0 0] {
    if {![$cell is_leaf] || [$cell liberty_cell] ne "NULL"} {
      continue
    }
    set ports [$cell port_iterator]
    if {[$ports has_next]} {
      fail "cell [$cell name] has no Liberty view and is left unlinked"
    }
    $ports finish
  }
}
$libraries finish

set banks [get_cells -quiet * -filter "ref_name == $bank"]
if {![llength $banks]} {
  fail "no instance of $bank in $top"
  stop
}
puts "bank copies: [llength $banks]"

# parasitics of the top, then of each bank copy
set spef_log [report_text read_spef $::env(FLAT_TOP_SPEF)]
foreach instance $banks {
  append spef_log [report_text read_spef -path [get_full_name $instance] $::env(FLAT_BANK_SPEF)]
}
set spef_warnings [regexp -all -inline -line {^Warning.*$} $spef_log]
if {[llength $spef_warnings]} {
  fail "[llength $spef_warnings] warnings while reading the parasitics, first: [lindex $spef_warnings 0]"
}

set annotation [report_text report_parasitic_annotation -report_unannotated]
set unannotated [figure $annotation {^Found (\d+) unannotated drivers} "unannotated drivers"]
set partial [figure $annotation {^Found (\d+) partially unannotated drivers} "partially unannotated drivers"]
if {$unannotated ne "" && $partial ne "" && $unannotated + $partial > 0} {
  fail "$unannotated drivers have no parasitics and $partial only some (see $report_dir/reports.txt)"
}

# A register with the name of its output port (reg_ring_out_data[0] is both) makes OpenSTA take the nodes
# of the port's net for pins of the register, so that net loses its parasitics.
set driver ""
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> driver]} {
    dict set missing $driver {}
  } elseif {[regexp {^  (\S+)$} $line -> load] && $driver ne ""} {
    dict lappend missing $driver $load
  }
}
set port_named 0
dict for {driver loads} $missing {
  foreach load $loads {
    if {[llength [get_ports -quiet $load]] && [sta::find_instance $load] ne "NULL"} {
      incr port_named
      break
    }
  }
}
if {$port_named} {
  puts "  $port_named of them drive an output port that shares its name with a register"
}

# constraints, with the built tree
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# setup and hold
set setup_wns [figure [report_text report_worst_slack -max -digits 2] {^worst slack max (\S+)} "setup slack"]
set setup_tns [figure [report_text report_tns -max -digits 2] {^tns max (\S+)} "setup TNS"]
set hold_wns [figure [report_text report_worst_slack -min -digits 2] {^worst slack min (\S+)} "hold slack"]
set hold_tns [figure [report_text report_tns -min -digits 2] {^tns min (\S+)} "hold TNS"]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded > $report_dir/hold.rpt
foreach {side label figure} [list max setup $setup_wns min hold $hold_wns] {
  if {$figure ne "" && $figure < 0} {
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    fail [format "%s slack %.1f ps from %s to %s (see %s/%s.rpt)" $label $figure \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
            $report_dir $label]
  }
}

# Clock arrival at every register and SRAM clock pin for its active edge, midway between the early and the
# late arrival as in the sign-off figures, so that the 5% derates widen neither skew nor insertion. A pin
# counts under the hierarchy level that holds it.
set level_of_path {}
foreach instance $banks {
  dict set level_of_path [get_full_name $instance] [get_full_name $instance]
}
set clocked {}
set figures {}
# report_clock_skew -clocks stops on an unset variable in this OpenSTA, so every clock is reported at once
set skew_report [split [string map [list \n\n \x00] [report_text report_clock_skew -setup -digits 2]] \x00]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set arrivals {}
  set no_arrival {}
  set latest_late -1e6
  foreach edge {rise fall} {
    set edge_time [sta::time_sta_ui [[sta::find_clock $clock_name] time $edge]]
    foreach pin [all_registers -clock_pins -${edge}_clock $clock_name] {
      set pin_name [get_full_name $pin]
      dict set clocked $pin_name 1
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6
          || abs($late) > 1e6} {
        lappend no_arrival $pin_name
        continue
      }
      lappend arrivals [list [expr {($early + $late) / 2 - $edge_time}] $pin_name]
      set latest_late [expr {max($latest_late, $late - $edge_time)}]
    }
  }
  if {[llength $no_arrival]} {
    fail "[llength $no_arrival] $clock_name sinks have no arrival of their active edge, first [lindex $no_arrival 0]"
  }
  if {![llength $arrivals]} {
    fail "$clock_name reaches no register"
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set file [open $report_dir/${clock_name}_arrivals.txt w]
  foreach arrival $arrivals {
    puts $file [format "%8.2f %s" {*}$arrival]
  }
  close $file

  set levels {}
  set sum 0.0
  foreach arrival $arrivals {
    lassign $arrival time pin_name
    set sum [expr {$sum + $time}]
    set level $top
    set first [lindex [split $pin_name /] 0]
    if {[dict exists $level_of_path $first]} {
      set level $first
    }
    dict lappend levels $level $time
  }
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set mean [expr {$sum / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]
  puts [format "%s: %d sinks, earliest %.1f ps at %s, latest %.1f ps at %s" $clock_name [llength $arrivals] \
          $earliest $earliest_pin $latest $latest_pin]
  puts [format "  %-20s %6s %8s %8s %8s" level sinks min mean max]
  dict for {level times} $levels {
    puts [format "  %-20s %6d %8.1f %8.1f %8.1f" $level [llength $times] [tcl::mathfunc::min {*}$times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  }
  set block [lsearch -inline -regexp $skew_report "^\\s*Clock $clock_name\n"]
  set path_skew [figure $block {^\s*(\S+) setup skew$} "$clock_name path skew"]
  dict set figures $clock_name [list $earliest $mean $latest $skew $path_skew $latest_late]
  dict set figures $clock_name,latest_pin $latest_pin
  dict set figures $clock_name,earliest_pin $earliest_pin
}

set registers [all_registers -clock_pins]
set unclocked [lmap pin $registers {
  if {[dict exists $clocked [get_full_name $pin]]} continue
  get_full_name $pin
}]
if {[llength $unclocked]} {
  fail "[llength $unclocked] of [llength $registers] register clock pins get no clock, first [lindex $unclocked 0]"
}

# the specification's limits for core_clk across the hierarchy
if {[dict exists $figures core_clk]} {
  lassign [dict get $figures core_clk] earliest mean latest skew path_skew
  if {$skew > $skew_limit} {
    fail [format "core_clk skew %.1f ps over %s ps, from %s (%.1f ps) to %s (%.1f ps)" $skew $skew_limit \
            [dict get $figures core_clk,earliest_pin] $earliest [dict get $figures core_clk,latest_pin] $latest]
  }
  if {$corner eq "SS" && $latest > $insertion_limit} {
    fail [format "core_clk insertion %.1f ps over %s ps at %s" $latest $insertion_limit \
            [dict get $figures core_clk,latest_pin]]
  }
} else {
  fail "no core_clk figures"
}

# Slew across the hierarchy. The top's sign-off reads each bank through its timing view, whose inputs
# carry no slew limit, and the bank's own sign-off drives its inputs from a BUFx4, so only here does a
# bank's first cell meet the slew of the top's wire that reaches it. Every pin is judged against its
# Liberty limit.
set slew_report [report_text report_check_types -max_slew -violators]
set slew_pins {}
foreach line [split $slew_report "\n"] {
  if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
    lappend slew_pins [list $pin $limit $slew]
  } elseif {[string match *VIOLATED* $line]} {
    fail "unparsed line in the slew report: $line"
  }
}
puts "flat_slew_violators [llength $slew_pins]"
if {[llength $slew_pins]} {
  set bank_pins [llength [lsearch -all -glob [lmap entry $slew_pins {lindex $entry 0}] *.u_bank/*]]
  lassign [lindex [lsort -real -decreasing -index 2 $slew_pins] 0] pin limit slew
  fail [format "%d pins over their slew limit, %d of them inside a bank; worst %s %.1f ps (at most %.1f ps)" \
          [llength $slew_pins] $bank_pins $pin $slew $limit]
}

# results
foreach {key figure} [list flat_setup_wns_ps $setup_wns flat_setup_tns_ps $setup_tns flat_hold_wns_ps $hold_wns \
                        flat_hold_tns_ps $hold_tns] {
  puts "$key [expr {$figure eq "" ? "none" : $figure}]"
}
foreach clock_name {core_clk reg_clk} {
  if {![dict exists $figures $clock_name]} {
    continue
  }
  lassign [dict get $figures $clock_name] earliest mean latest skew path_skew latest_late
  puts [format "%s_insertion_min_ps %.1f" $clock_name $earliest]
  puts [format "%s_insertion_mean_ps %.1f" $clock_name $mean]
  puts [format "%s_insertion_max_ps %.1f" $clock_name $latest]
  puts [format "%s_skew_ps %.1f" $clock_name $skew]
  puts [format "%s_late_arrival_max_ps %.1f" $clock_name $latest_late]
  puts "${clock_name}_path_skew_ps [expr {$path_skew eq "" ? "none" : $path_skew}]"
}
stop
