source [file join [file dirname [info script]] corners.tcl]

read_db $results/placed.odb
set sdc $::env(FLOW_SDC)
set ::clock_tree_built 0
read_sdc $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
flow_hook wire_values
set_dont_use $pnr_dont_use
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$clock_layer_max
set block [ord::get_db_block]

# The tree builder gives macros a tree of their own, which clocked them 150 ps off
# the registers, so their clock pins come off now and go onto the register tree after.
set macro_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict set macro_clock_nets "[$inst getName]/$pin" [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "cts: [dict size $macro_clock_nets] macro clock pins taken off"

# Each root multiplexer goes beside its clock pin. Synthesis maps it to a gate that
# takes the clock port on two pins, and the tree builder then puts a tree of three
# levels on a long port net in front of it.
set core_box [$block getCoreArea]
foreach clock [all_clocks] {
  set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
  set pin_box [$port getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - 2000)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - 1000)}]
  foreach iterm [[$port getNet] getITerms] {
    [$iterm getInst] setLocation $x $y
  }
}

# Root gates go beside their multiplexer, so that the branch that runs in idle is short
# and the wires across the die sit behind the gates. Leaf gates stay among their flops.
foreach clock [all_clocks] {
  set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
  set root_mux [[lindex [[$port getNet] getITerms] 0] getInst]
  lassign [$root_mux getLocation] x y
  set gates {}
  foreach iterm [$root_mux getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      set excluded [lmap pattern $root_gate_exclude {string match $pattern [$inst getName]}]
      if {[string match ICG* [[$inst getMaster] getName]] && 1 ni $excluded} {
        lappend gates $inst
      }
    }
  }
  set step [expr {round($root_gate_pitch * [$block getDefUnits])}]
  set columns [expr {int(ceil(sqrt([llength $gates])))}]
  set x0 [expr {min(max($x - $columns * $step / 2, [$core_box xMin]), [$core_box xMax] - $columns * $step)}]
  set index 0
  foreach gate $gates {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns + 1}]
    set gate_y [expr {$y > ([$core_box yMin] + [$core_box yMax]) / 2 ? $y - $row * $step : $y + $row * $step}]
    $gate setLocation [expr {$x0 + $column * $step}] $gate_y
    incr index
  }
  puts "cts: [llength $gates] root gates beside the [get_name $clock] multiplexer"
}

# a buffer at every data port, beside its pin, and one at each clock pin in front of
# its multiplexer
buffer_ports
if {$port_buffers_kept} {
  set kept {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL" || [$port getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [[$port getNet] getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend kept [$iterm getInst]
      }
    }
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  puts "cts: [llength $kept] input buffers kept through repair"
}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set driver [lindex [[[$block findBTerm $port] getNet] getITerms] 0]
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -net $port -buffer_cell $clock_root_buffer -buffer_name ${port}_buffer -net_name ${port}_root \
    -location [list [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
}

# The test controls are constant in each mode, so repair leaves their nets alone, but
# sign-off holds them to the slew limit: they are repaired once with the cases lifted.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin
read_sdc $sdc
detailed_placement
# the port nets and the nets from the pin buffers to the multiplexers stay bare
foreach clock [all_clocks] {
  set port_net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
  set buffer_output [lindex [lmap iterm [[[lindex [$port_net getITerms] 0] getInst] getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
  set_dont_touch [get_nets [list [$port_net getName] [$buffer_output getName]]]
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster {*}[flow_options cts]

# macro clock pins back, by the schedule
source [file join [file dirname [info script]] skew.tcl]
build_skew_schedule $macro_clock_nets

# non-default rule on every clock net, routed on the upper layers
create_ndr -name clock_ndr -spacing $clock_ndr_spacing -width $clock_ndr_width
assign_ndr -ndr clock_ndr -all_clocks
flow_hook clock_layers

# constraints again behind the tree, so that the port budgets follow it
read_constraints $sdc
estimate_parasitics -placement
report_clock_skew > $results/cts_skew_before_repair.rpt

# repair at both corners
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
retune_skew_taps
repair_timing -hold -hold_margin $hold_margin {*}[flow_options hold]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage cts_func
file delete -force $results/cts_timing.txt
report_slack_summary $results/cts_timing.txt slow
report_slack_summary $results/cts_timing.txt fast
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $results/cts_hold.rpt
report_clock_skew > $results/cts_skew.rpt
report_skew_schedule $results/cts_schedule.txt
