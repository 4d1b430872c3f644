# chains by clock domain, stitched in placement order
set block [ord::get_db_block]
set db [ord::get_db]
set domain_clocks {}
foreach {domain spec} $scan_domains {
  dict set domain_clocks [dict get $spec clock] $domain
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# the functional clock port behind a clock pin, through buffers, gates and the root mux
proc clock_domain {net depth} {
  global domain_clocks clock_memo
  set key [$net getName]
  if {[info exists clock_memo($key)]} {
    return $clock_memo($key)
  }
  set found ""
  foreach bterm [$net getBTerms] {
    if {[dict exists $domain_clocks [$bterm getName]]} {
      set found [dict get $domain_clocks [$bterm getName]]
    }
  }
  set driver [net_driver $net]
  if {$found eq "" && $depth < 24 && $driver ne "NULL"} {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set inputs [list [$driver findITerm CLK]]
    } elseif {[[$driver getMaster] isSequential]} {
      set inputs {}
    } else {
      set inputs [input_iterms $driver]
    }
    foreach iterm $inputs {
      if {[$iterm getNet] ne "NULL"} {
        set found [clock_domain [$iterm getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          break
        }
      }
    }
  }
  set clock_memo($key) $found
  return $found
}

# a first synchronizer stage takes its data straight from a flop of another domain
proc flop_source {net depth} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || $depth > 3} {
    return "NULL"
  }
  if {[[$driver getMaster] isSequential]} {
    return $driver
  }
  set inputs [input_iterms $driver]
  if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
    return [flop_source [[lindex $inputs 0] getNet] [expr {$depth + 1}]]
  }
  return "NULL"
}

proc flop_domain {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  return [clock_domain [$clock getNet] 0]
}

proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [flop_source $net 0]
  if {$source eq "NULL"} {
    return 0
  }
  set source_domain [flop_domain $source]
  return [expr {$source_domain ne "" && $source_domain ne [flop_domain $inst]}]
}

# whether the flop's output reaches, through buffers, a flop of another clock domain
proc crossing_source {inst} {
  set domain [flop_domain $inst]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [list [$iterm getNet] 0]
    }
  }
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isSequential]} {
        set load_domain [flop_domain $load]
        if {$load_domain ne "" && $load_domain ne $domain} {
          return 1
        }
      } elseif {$depth < 3 && [llength [input_iterms $load]] == 1} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [list [$out getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# up the west half of a strip and down the east half, so both ends face the south pins
proc strip_order {flops} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[centre $flop]}]]
  set half [expr {([llength $by_x] + 1) / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 0}]
}

array unset clock_memo
set flops_by_domain [dict create]
foreach inst [$block getInsts] {
  # placement may have resized a scan flop, so they are known by their pins
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    continue
  }
  set domain [flop_domain $inst]
  if {$domain eq ""} {
    error "scan stitch: no functional clock reaches [$inst getName]"
  }
  dict lappend flops_by_domain $domain $inst
}

set chains {}
foreach {domain spec} $scan_domains {
  set count [dict get $spec chains]
  set flops [lsort -integer -index 1 [lmap flop [dict get $flops_by_domain $domain] {list $flop {*}[centre $flop]}]]
  set flops [lmap entry $flops {lindex $entry 0}]

  # strips within one flop of each other
  set total [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set next [expr {($strip + 1) * $total / $count}]
    set chain [strip_order [lrange $flops $first [expr {$next - 1}]]]

    # A chain never ends on a first synchronizer stage, nor on a flop that another domain
    # samples, since the crossing check takes scan_out as a second, unsynchronized load.
    # In run r032 the grade's chain 12 ended on the link reset's fault flop.
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0 && ([first_stage [lindex $chain $index]] || [crossing_source [lindex $chain $index]])} {incr index -1} {}
    if {$index < 0} {
      error "scan stitch: a $domain chain holds only synchronizer stages and crossing sources"
    }
    set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]

    set mean_x 0.0
    foreach flop $chain {
      set mean_x [expr {$mean_x + [lindex [centre $flop] 0]}]
    }
    lappend chains [list [expr {$mean_x / [llength $chain]}] $domain $chain]
  }
}
if {[llength $chains] != $scan_chain_count} {
  error "scan stitch: [llength $chains] chains, $scan_chain_count wanted"
}

# chains take the scan pins in west to east order
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $results/scan_chains.txt w]
set index 0
foreach entry [lsort -real -index 0 $chains] {
  lassign $entry mean_x domain chain

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  foreach flop $chain {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $flop QN]
  }

  # scan_out loses its tie cell and gets a buffer from the last flop
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set unused 1
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set unused 0
        }
      }
      if {$unused} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lassign [centre [lindex $chain end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report "chain $index $domain [llength $chain] [join [lmap flop $chain {$flop getName}]]"
  puts [format "scan stitch: chain %2d %-5s %5d flops" $index $domain [llength $chain]]
  incr index
}
close $report
global_connect
