source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design ospi
read_constraints

# core size from the cells after scan and the macros
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set scan_twin [dict create {*}$scan_flop_map]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [$db findMaster [dict get $scan_twin $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.054
set row_height 0.27
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# macro row on the south edge
set row_macros {}
set row_width 0.0
foreach {role orient} $macro_row {
  foreach inst [macros_of fakeram_256x128] {
    if {[macro_role $inst] eq $role} {
      lappend row_macros $inst $orient
      set row_width [expr {$row_width + double([[$inst getMaster] getWidth]) / $dbu}]
    }
  }
}
if {[llength $row_macros] != [llength $macro_row]} {
  error "floorplan: the macro row wants [expr {[llength $macro_row] / 2}] macros, found [expr {[llength $row_macros] / 2}]"
}

# An equal channel in front of every pin edge. Back edges stand two sites apart, because
# abutting macros break M4 spacing between their pin and obstruction shapes.
set channels 5
set back_gap [expr {2 * $site_width}]
set back_gaps [expr {[llength $row_macros] / 2 - $channels - 1}]
set channel [expr {($core_width - $macro_row_west - $macro_row_east - $row_width - $back_gaps * $back_gap) / $channels}]
if {$channel < 2 * $macro_halo} {
  error "floorplan: channels of $channel um are narrower than two halos"
}
puts [format "floorplan: macro channels %.3f um" $channel]

set x [expr {$core_lx + $macro_row_west}]
foreach {inst orient} $row_macros {
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation $orient -exact
  set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
  if {$orient eq "MY"} {
    set x [expr {$x + $channel}]
  } else {
    set x [expr {$x + $back_gap}]
  }
}

# prefetch macro in the east column, above the row
set prefetch [lindex [macros_of fakeregfile_64x64] 0]
set prefetch_width [expr {double([[$prefetch getMaster] getWidth]) / $dbu}]
set row_top [expr {$core_ly + double([[[lindex $row_macros 0] getMaster] getHeight]) / $dbu}]
set prefetch_x [expr {round(($core_ux - $prefetch_edge_gap - $prefetch_width) / $site_width) * $site_width}]
# Its M4 pins stand 0.096 um off a track pitch from its origin, so the macro goes on a
# multiple of eight rows, which is also a whole number of M4 tracks.
set prefetch_step [expr {8 * $row_height}]
set prefetch_y [expr {round(($row_top + 3 * $macro_halo) / $prefetch_step) * $prefetch_step}]
place_macro -macro_name [$prefetch getName] -location [list $prefetch_x $prefetch_y] -orientation $prefetch_orient -exact

# keep-outs: the halo around each macro takes no cells
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# taps, with rows cut back by the halo
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins by side, each north group on a stretch in proportion to its pins from west
# to east, so that every port sits over its own front-end
set die_width [expr {$core_ux + $core_margin}]
set die_height [expr {$core_uy + $core_margin}]
set weights {}
foreach group [dict get $pin_sides top] {
  lappend weights [expr {max([llength [get_ports $group]], 20)}]
}
set begin $pin_corner
set step [expr {($die_width - 2 * $pin_corner) / [tcl::mathop::+ {*}$weights]}]
foreach group [dict get $pin_sides top] weight $weights {
  set end [expr {$begin + $step * $weight}]
  set_io_pin_constraint -pin_names [get_ports $group] -region top:$begin-$end
  set begin $end
}

# the phy pins stand beside the east column, above the macro row
set_io_pin_constraint -pin_names [get_ports [dict get $pin_sides right]] -region right:$row_top-$die_height
set_io_pin_constraint -pin_names [get_ports [dict get $pin_sides left]] -region left:*

# each chain's pair of scan pins takes its own stretch of the south edge, west to east,
# with the test controls in the middle
set south_step [expr {$die_width / ($scan_chain_count + 1)}]
set begin 0.0
for {set stretch 0} {$stretch <= $scan_chain_count} {incr stretch} {
  set end [expr {$begin + $south_step}]
  set middle [expr {$scan_chain_count / 2}]
  if {$stretch == $middle} {
    set pins [get_ports {scan_clk test_mode scan_en}]
  } else {
    set chain [expr {$stretch < $middle ? $stretch : $stretch - 1}]
    set pins [get_ports [list scan_in\[$chain\] scan_out\[$chain\]]]
  }
  set_io_pin_constraint -pin_names $pins -region bottom:$begin-$end
  set begin $end
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance $pin_corner

# a grade that takes another release's place puts every pin exactly where that release has it
if {$pin_table ne ""} {
  set table [open $pin_table]
  set placed 0
  foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    incr placed
  }
  close $table
  set ports [llength [lmap port [$block getBTerms] {expr {[$port getSigType] in {POWER GROUND} ? [continue] : $port}}]]
  if {$placed != $ports} {
    error "floorplan: $placed pins in $pin_table for $ports signal ports"
  }
  puts "floorplan: $placed pins placed from $pin_table"
}

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] pdn.tcl]

write_stage floorplan
