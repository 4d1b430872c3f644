# Spare cells on the routed database of release 1.1 (release 1.3): the fill under each
# spare is removed, the spares are placed where the plan puts them, every spare input is
# tied to its group's tie cell, the sites left beside them are filled again, and the tie
# nets are routed. No start cell moves or changes, and no repair runs, so the function's
# netlist stays release 1.1's. The release's final and GDS stages follow in the spare
# folder.
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(SPARE_START)
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$clock_layer_max
flow_hook clock_layers

# the start's cells and places, to show afterwards that none moved
array set start_place {}
foreach inst [$block getInsts] {
  set start_place([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

set removed 0
proc spare_remove {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "spare: no fill $name"
  }
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    error "spare: $name is not fill but [[$inst getMaster] getName]"
  }
  odb::dbInst_destroy $inst
  incr ::removed
}

set spares {}
proc spare_cell {name master x y orient} {
  if {![string match spare_* $name]} {
    error "spare: $name lacks the spare prefix"
  }
  set m [$::db findMaster $master]
  if {$m eq "NULL"} {
    error "spare: no master $master"
  }
  set inst [odb::dbInst_create $::block $m $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::spares $inst
}

set tie_nets {}
proc spare_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "spare: the net $name exists already"
  }
  lappend ::tie_nets [odb::dbNet_create $::block $name]
}

proc spare_connect {inst pin net} {
  set i [$::block findInst $inst]
  set n [$::block findNet $net]
  if {$i eq "NULL" || $n eq "NULL"} {
    error "spare: no $inst or $net"
  }
  set iterm [$i findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare: $inst has no pin $pin"
  }
  $iterm connect $n
}

source $::env(SPARE_EDITS)
global_connect
check_placement -verbose

# no start cell moved, turned or changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_place($name)]} {
    if {$start_place($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      puts "spare: start cell $name moved or changed"
      incr moved
    }
  }
}
if {$moved} {
  error "spare: $moved start cells moved or changed"
}

global_route -end_incremental -congestion_report_file $results/grouted_congestion.rpt

# the sites beside the spares take fill again; then the router connects the tie nets
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $results/routed_drc.rpt -bottom_routing_layer $route_layer_min -top_routing_layer $route_layer_max \
  {*}[flow_options route]

set f [open $results/spare_changes.txt w]
puts $f "spare: cells added [llength $spares], fill removed $removed, tie nets [llength $tie_nets], start cells moved $moved"
close $f
puts "spare: cells added [llength $spares], fill removed $removed, tie nets [llength $tie_nets], start cells moved $moved"

write_stage routed
