source [file join [file dirname [info script]] settings.tcl]

set results $::env(FLOW_RESULTS)
set corner $::env(GATING_CORNER)
set_thread_count $thread_count

# one corner a session, as for the schedule's slack report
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

# worst setup and hold into the enable of every clock gate, with the register behind it
set label [dict get {slow SS fast FF} $corner]
set report [open $results/gating_slack_$corner.txt w]
puts $report "gate corner setup hold startpoint"
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set enable [get_pins [$inst getName]/ENA]
  set figures {}
  set start ""
  foreach delay {max min} {
    set ends [find_timing_paths -to $enable -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {$ends eq ""} {
      lappend figures none
      continue
    }
    lappend figures [format %.1f [get_property [lindex $ends 0] slack]]
    if {$delay eq "max"} {
      set start [get_full_name [get_property [lindex $ends 0] startpoint]]
    }
  }
  puts $report [format "%s %s %s %s %s" [$inst getName] $label {*}$figures $start]
}
close $report
puts "gating slack: $gates gates at $label"
