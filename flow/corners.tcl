source [file join [file dirname [info script]] settings.tcl]

set results $::env(FLOW_RESULTS)
file mkdir $results
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# slow for setup and fast for hold, both in one session
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# tool-specific additions to a stage, from the make include
proc flow_hook {name} {
  if {[llength [info procs ::hook_$name]]} {
    uplevel #0 ::hook_$name
  }
}
proc flow_options {name} {
  if {[llength [info procs ::options_$name]]} {
    return [::options_$name]
  }
  return {}
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# the constraints as they stand behind a built tree
proc read_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  flow_hook wire_values
  set_dont_use $::pnr_dont_use
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  write_verilog $::results/$name.v
}

# worst and total slack per path group at one corner
proc report_slack_summary {file corner} {
  set summary [open $file a]
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  foreach name [concat $groups {{path delay} asynchronous}] {
    foreach {check delay} {setup max hold min} {
      set worst ""
      set total 0.0
      set ends [find_timing_paths -path_group [list $name] -path_delay $delay -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      if {$ends ne ""} {
        puts $summary [format "%-5s %-13s %-5s wns %8.1f ps  tns %10.1f ps  endpoints %d" \
          $corner $name $check $worst $total [llength $ends]]
      }
    }
  }
  close $summary
}

# late clock arrival at a pin, slow corner
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# register clock pins of a clock, with their arrivals, macros and scheduled pins left out
proc register_arrivals {clock scheduled} {
  set found {}
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
    set name [get_full_name $pin]
    if {[lsearch -exact $scheduled $name] >= 0} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend found $name [clock_arrival $name]
  }
  return $found
}

proc mean_arrival {arrivals} {
  set total 0.0
  set count 0
  foreach {pin arrival} $arrivals {
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# clock pins of the schedule's groups, expanded from their patterns
proc schedule_pins {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $pattern] {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}

# every register clock pin with its clock and arrival, and the schedule beside them
proc report_skew_schedule {file} {
  set scheduled {}
  foreach {group clock offset patterns} $::skew_schedule {
    lappend scheduled {*}[schedule_pins $patterns]
  }
  foreach {group clock offset patterns} $::abort_loop_groups {
    lappend scheduled {*}[schedule_pins $patterns]
  }
  set out [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals [register_arrivals $name $scheduled]
    if {$arrivals eq ""} {
      continue
    }
    set values [lmap {pin arrival} $arrivals {set arrival}]
    puts $out [format "clock %s registers %d nominal %.1f min %.1f max %.1f" $name [llength $values] \
      [mean_arrival $arrivals] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    foreach {pin arrival} $arrivals {
      puts $out [format "register %s %s %.1f" $name $pin $arrival]
    }
  }
  foreach {group clock offset patterns} [concat $::skew_schedule $::abort_loop_groups] {
    foreach pin [schedule_pins $patterns] {
      puts $out [format "scheduled %s %s %s %.1f" $group $clock $pin [clock_arrival $pin]]
    }
  }
  close $out
}
