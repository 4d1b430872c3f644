source [file join [file dirname [info script]] setup.tcl]

read_db $results/floorplan.odb
read_constraints
set_routing_layers -signal $route_layer_min-$route_layer_max

global_placement -timing_driven -density $place_density

source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -incremental -timing_driven -density $place_density

# legal rows for the checks that follow
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
write_stage placed

# timing at the slow corner, per clock
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/placed_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $results/placed_hold.rpt
set summary [open $results/placed_timing.txt w]
set groups [lmap clock [all_clocks] {get_name $clock}]
foreach name [concat $groups {{path delay} asynchronous}] {
  foreach {check delay} {setup max hold min} {
    set worst ""
    set total 0.0
    set ends [find_timing_paths -path_group [list $name] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    if {$ends eq ""} {
      continue
    }
    puts $summary [format "%-13s %-5s wns %8.1f ps  tns %10.1f ps  endpoints %d" $name $check $worst $total [llength $ends]]
  }
}
close $summary

# size after placement
set dbu [[ord::get_db_block] getDefUnits]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set size [open $results/placed_size.txt w]
puts $size [format "cells %d  cell area %.1f um2  macro area %.1f um2  utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $size

# what the constraints leave open
check_setup -verbose > $results/placed_check_setup.rpt
report_design_area
