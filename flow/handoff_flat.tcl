set transition $::env(HANDOFF_TRANSITION)
set_input_transition $transition [all_inputs]

# a model leaves the clock uncertainty to the top
set_clock_uncertainty 0 [all_clocks]

# A model times every port as a plain check against its clock pin, whatever bound the
# constraints put on it. Bounds given with -ignore_clock_latency leave the capture clock
# out of the slack, so they are lifted here.
unset_path_exceptions -setup -from [all_inputs]
unset_path_exceptions -setup -to [all_outputs]

# a capture edge is taken one period of its clock after the launch, so every clock must rise at 0
foreach clock [all_clocks] {
  if {[lindex [$clock waveform] 0] != 0} {
    error "handoff: [get_full_name $clock] does not rise at 0"
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# the timer gives INF where no path is timed
proc timed {args} {
  foreach value $args {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      return 0
    }
  }
  return 1
}

proc figure {value} {
  return [expr {[timed $value] ? [format %.3f $value] : "-"}]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_full_name $clock]
}

# setup or hold of an input against the capture edge at the clock pin, with the input
# launched at 0 by the clock that captures it
proc input_margin {port edge delay period} {
  set path [find_timing_paths -${edge}_from $port -path_delay $delay]
  if {$path eq ""} {
    return "-"
  }
  set start [get_property [lindex [get_property $path points] 0] arrival]
  set slack [get_property $path slack]
  if {![timed $start $slack]} {
    return "-"
  }
  if {$delay eq "max"} {
    return [figure [expr {$period - $start - $slack}]]
  }
  return [figure [expr {$start - $slack}]]
}

proc write_input {out port capture} {
  set period [get_property $capture period]
  set setup {}
  set hold {}
  foreach edge {rise fall} {
    lappend setup [input_margin $port $edge max $period]
    lappend hold [input_margin $port $edge min $period]
  }
  set name [get_full_name $port]
  puts $out "input $name [get_full_name $capture] setup $setup"
  puts $out "input $name [get_full_name $capture] hold $hold"
}

set out [open $::env(HANDOFF_OUT) w]
puts $out "corner $corner"
puts $out "transition [format %.3f $transition]"
foreach clock [all_clocks] {
  puts $out "clock [get_full_name $clock] period [format %.3f [get_property $clock period]] sources [lmap source [get_property $clock sources] {get_full_name $source}]"
}

# Setup and hold of each input count from the edge at its clock pin, and clock-to-output of
# each output to the pin. A false hold path stays false, so an input without a hold figure
# must have no hold arc in a model.
set register_clock_pins {}
set crossing_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $clock_ports $name] >= 0} {
    continue
  }
  set direction [get_property $port direction]

  if {$direction eq "input"} {
    set launches {}
    set captures {}
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      set launch [clock_name [get_property $path startpoint_clock]]
      set capture [clock_name [get_property $path endpoint_clock]]
      if {[lsearch -exact $launches $launch] < 0} {
        lappend launches $launch
      }
      if {[lsearch -exact $captures $capture] < 0} {
        lappend captures $capture
        lappend register_clock_pins $capture [get_property $path endpoint_clock_pin]
      }
    }
    if {[llength $captures] == 0} {
      puts $out "input $name - setup - -"
      continue
    }
    if {[llength $captures] > 1} {
      puts $out "input $name [join $captures ,] several - -"
      continue
    }
    if {$captures eq "-"} {
      puts $out "input $name - unclocked - -"
      continue
    }
    if {$launches ne $captures} {
      lappend crossing_ports $port [get_clocks $captures]
      continue
    }
    write_input $out $port [get_clocks $captures]
  } elseif {$direction eq "output"} {
    set path [find_timing_paths -to $port -path_delay max]
    if {$path eq ""} {
      puts $out "output $name - max - -"
      continue
    }
    set launch [get_property $path startpoint_clock]
    set start [get_property $path startpoint]
    if {[get_property $start is_register_clock]} {
      lappend register_clock_pins [clock_name $launch] $start
    }
    set latest {}
    set earliest {}
    foreach edge {rise fall} {
      lappend latest [figure [get_property $port arrival_max_$edge]]
      lappend earliest [figure [get_property $port arrival_min_$edge]]
    }
    # external load in fF, which the model's tables count together with the port's own wire
    puts $out [format "load %s %.4f" $name [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
    puts $out "output $name [clock_name $launch] max $latest"
    puts $out "output $name [clock_name $launch] min $earliest"
  }
}

# An input whose delay counts from another clock than the one that captures it is launched
# at that clock's edge nearest before the capture, and the crossing's bound replaces its
# check. It is given a delay on its capture clock instead, once the other ports are done.
foreach {port capture} $crossing_ports {
  set_input_delay 0 -clock $capture $port
}
foreach {port capture} $crossing_ports {
  write_input $out $port $capture
}

# insertion delay of the registers at the ports, and of every register
set port_arrivals {}
foreach {clock pin} $register_clock_pins {
  dict set port_arrivals $clock [get_full_name $pin] \
    [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set early {}
  set late {}
  set middles {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set value [get_property $pin arrival_min_rise]
    if {![timed $value]} {
      continue
    }
    lappend early $value
    lappend late [get_property $pin arrival_max_rise]
    # the port budgets count from the mean over the flops, midway between early and late
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend middles [expr {($value + [lindex $late end]) / 2.0}]
    }
  }
  if {[llength $middles]} {
    puts $out [format "registers %s %d early %.3f late %.3f mean %.3f" $name [llength $early] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
      [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]]
  }
  if {[dict exists $port_arrivals $name]} {
    set arrivals [dict values [dict get $port_arrivals $name]]
    set early [lmap pair $arrivals {lindex $pair 0}]
    set late [lmap pair $arrivals {lindex $pair 1}]
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $arrivals])}]
    puts $out [format "port_registers %s %d early %.3f mean %.3f late %.3f" $name [llength $arrivals] \
      [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
  }
}
close $out
