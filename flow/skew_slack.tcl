source [file join [file dirname [info script]] settings.tcl]

set results $::env(FLOW_RESULTS)
set corner $::env(SKEW_CORNER)
set_thread_count $thread_count

# One corner a session: with both loaded, the worst FF setup path out of the tag macro
# came out as another path, 2.1 ps better than with FF alone.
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

# startpoints and endpoints of the design, macro clock pins included
set block [ord::get_db_block]
set clock_pins [lmap pin [all_registers -clock_pins] {get_full_name $pin}]
set register_cells [lmap cell [all_registers -cells] {get_full_name $cell}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    if {[$inst findITerm $pin] ne "NULL" && [lsearch -exact $clock_pins [$inst getName]/$pin] < 0} {
      lappend clock_pins [$inst getName]/$pin
    }
  }
  if {[lsearch -exact $register_cells [$inst getName]] < 0} {
    lappend register_cells [$inst getName]
  }
}
set inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set outputs [lmap port [all_outputs] {get_full_name $port}]
puts "skew slack: [llength $clock_pins] clock pins, [llength $register_cells] registers and macros"

# Worst slack on the group's own clock across its edge. Paths inside the group, and
# crossings, which are timed without clock latency, do not move with its offset.
proc worst_slack {from to delay clock} {
  set ends [find_timing_paths -from $from -to $to -path_delay $delay -path_group $clock \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {$ends eq ""} {
    return [list none "" ""]
  }
  set end [lindex $ends 0]
  return [list [format %.1f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

set label [dict get {slow SS fast FF} $corner]
set report [open $results/skew_slack_$corner.txt w]
set paths [open $results/skew_slack_${corner}_paths.txt w]
puts $report "group clock corner setup_in setup_out hold_in hold_out"
foreach {group clock offset patterns} [concat $skew_schedule $abort_loop_groups] {
  set pins [lmap pin [get_pins -quiet $patterns] {get_full_name $pin}]
  if {$pins eq ""} {
    error "skew slack: no clock pin of group $group"
  }
  set cells [lsort -unique [lmap cell [get_cells -of_objects [get_pins $pins]] {get_full_name $cell}]]
  set own_pins [dict create {*}[concat {*}[lmap pin $pins {list $pin 1}]]]
  set own_cells [dict create {*}[concat {*}[lmap cell $cells {list $cell 1}]]]
  set from_outside [concat [get_pins [lmap pin $clock_pins {expr {[dict exists $own_pins $pin] ? [continue] : $pin}}]] \
    [get_ports $inputs]]
  set to_outside [concat [get_cells [lmap cell $register_cells {expr {[dict exists $own_cells $cell] ? [continue] : $cell}}]] \
    [get_ports $outputs]]

  set figures {}
  foreach {check delay} {setup max hold min} {
    foreach side {in out} {
      if {$side eq "in"} {
        lassign [worst_slack $from_outside [get_cells $cells] $delay $clock] slack start end
      } else {
        lassign [worst_slack [get_pins $pins] $to_outside $delay $clock] slack start end
      }
      dict set figures ${check}_$side $slack
      puts $paths [format "%s %s %s_%s %s %s %s" $group $label $check $side $slack $start $end]
    }
  }
  puts $report [format "%s %s %s %s %s %s %s" $group $clock $label [dict get $figures setup_in] \
    [dict get $figures setup_out] [dict get $figures hold_in] [dict get $figures hold_out]]
}
close $report
close $paths
