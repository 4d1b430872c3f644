source [file join [file dirname [info script]] settings.tcl]

set results $::env(FLOW_RESULTS)
set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]
set_thread_count $thread_count

# one corner a session, because with several loaded every timing view takes the slow
# corner's clock-to-output
set corner_libs [dict create \
  SS $slow_libs \
  TT [string map {_SS_ _TT_} $slow_libs] \
  FF $fast_libs]
if {![dict exists $corner_libs $corner]} {
  error "handoff: unknown corner $corner, expected one of [dict keys $corner_libs]"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $results/final.odb

# abstract
# Every layer in use is blocked over the whole block, so the top routes across it on
# M8 and M9 only and reaches the pins at the edges.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out
  exit
}

# the flow extracts once, with the kit's only set of rules, so every corner reads the
# final SPEF
read_spef -corner $corner $results/final.spef
puts "handoff: corner $corner, parasitics $results/final.spef"

# constraints as the flow reads them behind the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

switch $view {
  sdc {
    write_sdc -no_timestamp $out
  }
  lib {
    write_timing_model -corner $corner -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_CELL) $out
  }
  flat {
    source [file join [file dirname [info script]] handoff_flat.tcl]
  }
  default {
    error "handoff: unknown view $view, expected lef, sdc, lib or flat"
  }
}
