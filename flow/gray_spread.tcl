# Arrival spread over the bits of each Gray-coded count that crosses a clock domain, at one
# corner a session (GRAY_CORNER slow or fast), on the routed database in FLOW_RESULTS.
#
# A Gray count is sampled whole only while at most one of its bits is in flight at the
# capture flops. The crossing bound of the constraints limits each bit's delay, without
# clock latency, to one core cycle, but not the spread between bits. For each bit i and
# each first synchronizer stage that it reaches, this writes the bit's effective arrival
# as the capture domain sees it,
#   late_i  = latest data arrival at the capture pin - earliest capture clock arrival
#   early_i = earliest data arrival at the capture pin - latest capture clock arrival
# with the launch clock's own latency inside the data arrival. scripts/check_gray_spread.py
# bounds max(late) - min(early) over a count's bits by the shorter of the two clocks'
# periods.
source [file join [file dirname [info script]] settings.tcl]

set results $::env(FLOW_RESULTS)
set corner $::env(GRAY_CORNER)
set counts $::env(GRAY_COUNTS)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $results/final.spef

proc register_clock {cell} {
  set clocks {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    foreach clock [get_property $pin clocks] {
      if {[get_property $pin is_register_clock]} {
        lappend clocks [get_name $clock]
      }
    }
  }
  return [lsort -unique $clocks]
}

proc worst {pin kind} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${kind}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {$values eq ""} {
    error "gray spread: no $kind arrival at [get_full_name $pin]"
  }
  return [expr {$kind eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# Input pins that a register's output reaches through buffers and inverters alone. A
# first synchronizer stage is reached so; a bit that meets the other domain only through
# other logic is reported with nothing reached, and the check fails it.
proc buffered_sinks {inst} {
  set found {}
  set todo [list $inst]
  while {$todo ne ""} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set sink_inst [$sink getInst]
        set pin [get_pins [$sink_inst getName]/[[$sink getMTerm] getName]]
        set inputs 0
        foreach term [$sink_inst getITerms] {
          if {[$term isInputSignal]} {
            incr inputs
          }
        }
        if {[register_clock [get_cells [$sink_inst getName]]] ne ""} {
          lappend found $pin
        } elseif {$inputs == 1} {
          lappend todo $sink_inst
        }
      }
    }
  }
  return $found
}

set out [open $results/gray_spread_$corner.txt w]
puts $out "corner $corner"
foreach count $counts {
  set bits [lsort -dictionary [get_cells -quiet ${count}\[*\]*]]
  if {$bits eq ""} {
    puts $out "count $count bits 0"
    continue
  }
  puts $out "count $count bits [llength $bits]"
  foreach bit $bits {
    set bit_name [get_full_name $bit]
    set launch_clocks [register_clock $bit]
    if {[llength $launch_clocks] != 1} {
      error "gray spread: $bit_name is clocked by {$launch_clocks}"
    }
    set launch [lindex $launch_clocks 0]
    set launch_period [get_property [get_clocks $launch] period]
    set q [get_pins -of_objects $bit -filter "direction == output"]
    set reached 0
    foreach end [buffered_sinks [[ord::get_db_block] findInst $bit_name]] {
      set cell [get_cells -of_objects $end]
      set capture_clocks [register_clock $cell]
      if {[llength $capture_clocks] != 1 || [lindex $capture_clocks 0] eq $launch} {
        continue
      }
      set capture [lindex $capture_clocks 0]
      set capture_period [get_property [get_clocks $capture] period]
      set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
      # every register of the design takes the rising edge (the kit's DFFL flops are
      # not used); a falling-edge one would be timed on the wrong edge here
      set master [[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] getName]
      if {[string match DFFL* $master]} {
        error "gray spread: [get_full_name $cell] ($master) samples on the falling edge"
      }
      set late [expr {[worst $end max] - [get_property $clock_pin arrival_min_rise]}]
      set early [expr {[worst $end min] - [get_property $clock_pin arrival_max_rise]}]
      puts $out [format "bit %s launch %s %.1f capture %s %.1f end %s late %.1f early %.1f" \
        $bit_name $launch $launch_period $capture $capture_period [get_full_name $end] $late $early]
      incr reached
    }
    puts $out "reached $bit_name $reached"
  }
}
close $out
puts "gray spread: written $results/gray_spread_$corner.txt"
