# Functional ECO on the routed database: the patch's edits, new flops on the clock and scan
# chains of their domain, removal of the cells that drive nothing, placement of the new
# cells with every other cell locked, repair, and an incremental global route. The
# detailed route, fill, extraction and reports follow in the release's own stages.
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(ECO_START)
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$clock_layer_max
flow_hook clock_layers

# the cells of the start, their masters and places
array set start_master {}
foreach inst [$block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

set touched_nets [dict create]
set new_insts {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

# the patch's own nets are made on first use; any other net must exist
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "eco: no net $name"
    }
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# the edits written by the patch
proc eco_cell {name master pin net} {
  set m [$::db findMaster $master]
  if {$m eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $m $name]
  lappend ::new_insts $inst
  set n [find_net $net]
  [$inst findITerm $pin] connect $n
  touch $n
}

proc eco_connect {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  set n [find_net $net]
  $iterm connect $n
  touch $n
}

proc eco_reconnect {name pin net} {
  if {$name eq "<port>"} {
    error "eco: an output port's driver changes ($pin), which the stage does not handle"
  }
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set n [find_net $net]
  $iterm connect $n
  touch $n
}

set new_flops {}
proc eco_flop {name master qnet clock_source} {
  set m [$::db findMaster $master]
  set inst [odb::dbInst_create $::block $m $name]
  lappend ::new_insts $inst
  lappend ::new_flops [list $inst $clock_source]
  set n [find_net $qnet]
  [$inst findITerm QN] connect $n
  touch $n
}

source $::env(ECO_EDITS)

# cells that drive nothing any more, repeatedly; flops, gates and macros stay
set removed {}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        incr loaded
      }
    }
    if {$outputs > 0 && $loaded == 0} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}

# a first place for each new cell: the middle of the cells it connects to, a few rounds
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
foreach round {1 2 3 4 5 6} {
  foreach inst $new_insts {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set o [$other getInst]
        if {$o eq $inst} {
          continue
        }
        if {[lsearch -exact $new_insts $o] >= 0 && ![dict exists $placed [$o getName]]} {
          continue
        }
        lassign [centre $o] x y
        incr xs $x
        incr ys $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: [$inst getName] connects to nothing placed"
  }
}

# the clock nets below a clock gate or port, through the tree's buffers
proc tree_nets {source} {
  set inst [$::block findInst $source]
  if {$inst ne "NULL"} {
    set start [[$inst findITerm GCLK] getNet]
  } else {
    set start [[$::block findBTerm $source] getNet]
  }
  set found {}
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [$load getMaster]
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
        continue
      }
      if {[$master isSequential] || [string match ICG* [$master getName]] || [$master getType] ne "CORE"} {
        continue
      }
      foreach out [$load getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# each new flop hangs on the nearest leaf of its own clock, with a flop of that leaf as
# its neighbour in the scan chain: it goes in after the neighbour
set chain_report {}
set chain_inserts {}
foreach entry $new_flops {
  lassign $entry flop source
  set here [centre $flop]
  set best ""
  set best_distance ""
  foreach net [tree_nets $source] {
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {$sink eq $flop || ![[$sink getMaster] isSequential] || [$sink findITerm SI] eq "NULL"} {
        continue
      }
      # the neighbour's scan successor must hang straight on its output
      set qn [[$sink findITerm QN] getNet]
      set next ""
      foreach load [$qn getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} {
          set next $load
        }
      }
      if {$next eq ""} {
        continue
      }
      set d [distance $here [centre $sink]]
      if {$best eq "" || $d < $best_distance} {
        set best [list $sink $net $next]
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "eco: no scan flop on the clock of [$flop getName]"
  }
  lassign $best neighbour clock_net next
  [$flop findITerm CLK] connect $clock_net
  touch $clock_net
  set enable [[$neighbour findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  touch $enable
  set qn [[$neighbour findITerm QN] getNet]
  [$flop findITerm SI] connect $qn
  $next disconnect
  $next connect [[$flop findITerm QN] getNet]
  touch $qn
  lappend chain_report "[$flop getName] after [$neighbour getName] before [[$next getInst] getName] on [$clock_net getName]"
  lappend chain_inserts [$neighbour getName] [$flop getName]
}

# the chain list of the start, with each new flop after its neighbour
set chain_in [open [file join [file dirname $::env(ECO_START)] scan_chains.txt]]
set chain_out [open $results/scan_chains.txt w]
while {[gets $chain_in line] >= 0} {
  # split, not list commands, since the names hold backslashes
  set words [split [string trim $line] " "]
  set flops [lrange $words 4 end]
  foreach {neighbour flop} $chain_inserts {
    set at [lsearch -exact $flops $neighbour]
    if {$at >= 0} {
      set flops [linsert $flops [expr {$at + 1}] $flop]
    }
  }
  puts $chain_out [join [concat [lrange $words 0 2] [llength $flops] $flops] " "]
}
close $chain_in
close $chain_out

# only new and resized cells move
proc lock_start_cells {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[info exists ::start_master($name)] && $::start_master($name) eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "COVER"} {
        $inst setPlacementStatus $status
      }
    }
  }
}
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
global_connect
check_placement -verbose

# slew and load of the new nets, on estimated wires; hold is repaired on the extracted
# routes after the detailed route, as in the release, since a repair here on estimates
# rips up the wires of every net that it times again
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin
read_constraints $::env(FLOW_SDC)
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
check_placement -verbose

# every net whose pins changed or moved is routed again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_master($name)] || $start_master($name) ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $results/grouted_congestion.rpt
estimate_parasitics -global_routing

# what changed, for the run record and the frozen check's exceptions
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_master($name)]} {
    incr added
  } elseif {$start_master($name) ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set f [open $results/eco_changes.txt w]
puts $f "eco: cells added $added, removed [llength $removed], resized $resized, nets routed again $rerouted"
foreach line $chain_report {
  puts $f "scan: $line"
}
foreach name [lsort $removed] {
  puts $f "removed: $name"
}
close $f
puts "eco: cells added $added, removed [llength $removed], resized $resized, nets routed again $rerouted"

write_stage grouted
file delete -force $results/grouted_timing.txt
report_slack_summary $results/grouted_timing.txt slow
report_slack_summary $results/grouted_timing.txt fast
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/grouted_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $results/grouted_hold.rpt
