# The macro clock pins that came off before the tree go back onto the register tree,
# each group at its scheduled offset from the clock's nominal insertion.

proc iterm_of {pin} {
  set cut [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$cut - 1}]]]
  return [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# nets of a clock's tree behind its root multiplexer, down through buffers and inverters
proc tree_nets {clock} {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set start [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set found {}
  set seen [dict create [$start getName] 1]
  set queue [list $start 0]
  while {[llength $queue]} {
    lassign $queue net behind
    set queue [lrange $queue 2 end]
    if {$behind} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]
          || [string match skew_* [[$iterm getInst] getName]]} {
        continue
      }
      set through [expr {$behind || ![regexp {^(BUF|INV|HB)} [$master getName]]}]
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $seen [[$out getNet] getName]]} {
          dict set seen [[$out getNet] getName] 1
          lappend queue [$out getNet] $through
        }
      }
    }
  }
  return $found
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_pin {net} {
  set driver [net_driver_iterm $net]
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# A tap buffer drives the tap pins. Its input moves from one tree net to another, and
# it stands at each net's driver, so that the long wire to the pins loads no tree net.
proc choose_tap {name tap_iterms groups clock nominal} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::skew_tap_buffers 0]] skew_${name}_tap]
  set tap_net [odb::dbNet_create $block skew_${name}_clock]
  [$buffer findITerm Y] connect $tap_net
  foreach iterm $tap_iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $tap_net
  }
  set first [lindex [tree_nets $clock] 0]
  $buffer setLocation {*}[centroid [list [net_driver_iterm $first]]]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $first
  lappend ::skew_taps $name $buffer $groups $clock
  tune_tap $name $buffer $groups $clock $nominal
  return $buffer
}

# Each of the tree nets whose drivers come nearest to the arrival that the groups
# want is timed with the tap buffer on it, and the best is kept.
proc tune_tap {name buffer groups clock nominal} {
  set input [$buffer findITerm A]
  estimate_parasitics -placement
  set missing 0.0
  foreach {group offset pins} $groups {
    set missing [expr {$missing + $offset - [group_offset $pins $nominal]}]
  }
  set want [expr {[clock_arrival [driver_pin [$input getNet]]] + $missing / ([llength $groups] / 3)}]

  # A far driver means a long wire to the pins, whose extracted delay strays from the
  # estimate, so each candidate pays for its distance.
  set dbu [[ord::get_db_block] getDefUnits]
  set loads {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  set place [centroid $loads]
  set candidates {}
  foreach net [tree_nets $clock] {
    set gap [expr {double([distance $place [centroid [list [net_driver_iterm $net]]]]) / $dbu}]
    lappend candidates [list [expr {abs([clock_arrival [driver_pin $net]] - $want) + $::skew_tap_distance_cost * $gap}] $net $gap]
  }
  set tried [concat [list [list 0 [$input getNet]]] [lrange [lsort -real -index 0 $candidates] 0 [expr {$::skew_tap_candidates - 1}]]]

  # Where no tree net comes near, a weaker tap adds a few ps, so the best nets are
  # tried again with each of the other tap sizes.
  set results {}
  foreach candidate $tried {
    lappend results [try_tap $buffer [lindex $candidate 1] [lindex $::skew_tap_buffers 0] $groups $nominal $place]
  }
  foreach result [lrange [lsort -real -index 2 $results] 0 [expr {$::skew_tap_resized - 1}]] {
    foreach master [lrange $::skew_tap_buffers 1 end] {
      lappend results [try_tap $buffer [lindex $result 1] $master $groups $nominal $place]
    }
  }
  lassign [lindex [lsort -real -index 2 $results] 0] worst net score master
  try_tap $buffer $net $master $groups $nominal $place
  puts [format "skew: %s tap %s on %s, worst group %.1f ps from its offset" $name $master [$net getName] $worst]
}

# the tap on one tree net with one master: the worst group's distance from its offset,
# and that plus the price of the tap's distance from its pins and of a slow edge
proc try_tap {buffer net master groups nominal place} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  if {[[$buffer getMaster] getName] ne $master} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
  $buffer setLocation {*}[centroid [list [net_driver_iterm $net]]]
  estimate_parasitics -placement
  set worst 0.0
  foreach {group offset pins} $groups {
    set worst [expr {max($worst, abs([group_offset $pins $nominal] - $offset))}]
  }
  set gap [expr {double([distance $place [centroid [list [net_driver_iterm $net]]]]) / [[ord::get_db_block] getDefUnits]}]
  set score [expr {$worst + $::skew_tap_distance_cost * $gap}]

  # a weaker tap on a long wire is kept off by the slew at its pins
  if {$master ne [lindex $::skew_tap_buffers 0]} {
    foreach pin [get_pins -of_objects [get_nets [[[$buffer findITerm Y] getNet] getName]] -filter "direction == input"] {
      if {[get_property $pin slew_max] > $::skew_tap_slew_limit} {
        set score [expr {$score + 1e6}]
        break
      }
    }
  }
  return [list $worst $net $score $master]
}

# taps again once repairs have changed the tree, on the nominal insertion as it then is
proc retune_skew_taps {} {
  set scheduled {}
  foreach {group clock offset patterns} [concat $::skew_schedule $::abort_loop_groups] {
    lappend scheduled {*}[schedule_pins $patterns]
  }
  foreach {name buffer groups clock} $::skew_taps {
    set nominal [mean_arrival [register_arrivals $clock $scheduled]]
    unset_dont_touch [get_cells [$buffer getName]]
    tune_tap $name $buffer $groups $clock $nominal
    set_dont_touch [get_cells [$buffer getName]]
  }

  # small abort-loop groups that the repairs have moved off nominal get a tap now
  foreach {group clock offset patterns} $::abort_loop_groups {
    set pins [schedule_pins $patterns]
    if {[llength $pins] > $::skew_loop_tap_pins || [[ord::get_db_block] findInst skew_${group}_tap] ne "NULL"} {
      continue
    }
    set nominal [mean_arrival [register_arrivals $clock $scheduled]]
    if {abs([group_offset $pins $nominal] - $offset) > $::skew_loop_tolerance} {
      set buffer [choose_tap $group [lmap pin $pins {iterm_of $pin}] [list $group $offset $pins] $clock $nominal]
      set_dont_touch [get_cells [$buffer getName]]
      set_dont_touch [get_nets skew_${group}_clock]
    }
  }
}

proc group_offset {pins nominal} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins] - $nominal}]
}

proc build_skew_schedule {macro_clock_nets} {
  global skew_schedule abort_loop_groups macro_gate macro_branch_buffers macro_trunk_buffer
  set block [ord::get_db_block]
  set db [ord::get_db]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::skew_taps {}
  set scheduled_pins {}
  foreach {group clock offset patterns} [concat $skew_schedule $abort_loop_groups] {
    lappend scheduled_pins {*}[schedule_pins $patterns]
  }
  set nominal [dict create]
  foreach clock [lsort -unique [lmap {group clock offset pins} $skew_schedule {set clock}]] {
    dict set nominal $clock [mean_arrival [register_arrivals $clock $scheduled_pins]]
    puts [format "skew: %s nominal insertion %.1f ps" $clock [dict get $nominal $clock]]
  }

  set gate [$block findInst $macro_gate]
  set gate_net [[$gate findITerm GCLK] getNet]
  set branch_buffers {}
  set tap_buffers {}
  set gated_groups {}
  set gated_clock ""
  foreach {group clock offset pins} $skew_schedule {
    set iterms [lmap pin $pins {iterm_of $pin}]
    if {[dict get $macro_clock_nets [lindex $pins 0]] eq [$gate_net getName]} {
      # behind the macro gate, a buffer in the middle of each group, sized by its pins
      set buffer [odb::dbInst_create $block [$db findMaster [lindex $macro_branch_buffers [llength $pins]]] skew_${group}_buffer]
      $buffer setLocation {*}[centroid $iterms]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block skew_${group}_clock]
      [$buffer findITerm Y] connect $net
      foreach iterm $iterms {
        $iterm connect $net
      }
      lappend branch_buffers $buffer
      lappend gated_groups $group $offset $pins
      set gated_clock $clock
      continue
    }

    lappend tap_buffers [choose_tap $group $iterms [list $group $offset $pins] $clock [dict get $nominal $clock]]
  }

  # a trunk buffer beside the gate drives the branch buffers
  if {[llength $branch_buffers]} {
    lassign [centroid [lmap buffer $branch_buffers {$buffer findITerm A}]] x y
    set trunk [odb::dbInst_create $block [$db findMaster $macro_trunk_buffer] skew_macro_trunk_buffer]
    $trunk setLocation $x $y
    $trunk setPlacementStatus PLACED
    set trunk_net [odb::dbNet_create $block skew_macro_trunk_clock]
    [$trunk findITerm A] connect $gate_net
    [$trunk findITerm Y] connect $trunk_net
    foreach buffer $branch_buffers {
      [$buffer findITerm A] connect $trunk_net
    }
    $gate setLocation $x $y
    lappend branch_buffers $trunk $gate
    lappend tap_buffers [choose_tap macro_gate [list [$gate findITerm CLK]] $gated_groups $gated_clock [dict get $nominal $gated_clock]]
  }

  # a small abort-loop group that the tree leaves off nominal gets a tap of its own
  foreach {group clock offset patterns} $abort_loop_groups {
    set pins [schedule_pins $patterns]
    if {[llength $pins] > $::skew_loop_tap_pins || ![dict exists $nominal $clock]} {
      continue
    }
    if {abs([group_offset $pins [dict get $nominal $clock]] - $offset) <= $::skew_loop_tolerance} {
      continue
    }
    set iterms [lmap pin $pins {iterm_of $pin}]
    lappend tap_buffers [choose_tap $group $iterms [list $group $offset $pins] $clock [dict get $nominal $clock]]
  }

  detailed_placement
  foreach inst [concat $branch_buffers $tap_buffers] {
    set_dont_touch [get_cells [$inst getName]]
  }
  # repairs leave the schedule's nets as they are
  foreach net [concat [$block getNets]] {
    if {[string match skew_*_clock [$net getName]]} {
      $net setSigType CLOCK
      set_dont_touch [get_nets [$net getName]]
    }
  }
  set_dont_touch [get_nets [$gate_net getName]]
}

# the taps of a saved design, found by their names
proc load_skew_taps {} {
  set block [ord::get_db_block]
  set ::skew_taps {}
  set gated {}
  set gated_clock ""
  foreach {group clock offset pins} $::skew_schedule {
    set buffer [$block findInst skew_${group}_tap]
    if {$buffer ne "NULL"} {
      lappend ::skew_taps $group $buffer [list $group $offset $pins] $clock
    } else {
      lappend gated $group $offset $pins
      set gated_clock $clock
    }
  }
  set buffer [$block findInst skew_macro_gate_tap]
  if {$buffer ne "NULL"} {
    lappend ::skew_taps macro_gate $buffer $gated $gated_clock
  }
  foreach {group clock offset patterns} $::abort_loop_groups {
    set buffer [$block findInst skew_${group}_tap]
    if {$buffer ne "NULL"} {
      lappend ::skew_taps $group $buffer [list $group $offset [schedule_pins $patterns]] $clock
    }
  }
}
