# words: top, netlist, constraints, then the source files
lassign $argv top netlist constraints
set sources [lrange $argv 3 end]

source flow/settings.tcl
set_thread_count $thread_count

foreach lib $slow_libs {
  read_liberty $lib
}
set_dont_use $synth_dont_use

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_slang -top $top {*}$sources
read_sdc -read_dir /opt/signoff $constraints

# a grade may keep room in synthesis for what layout takes, by a late derate above the
# constraints' own
if {[info exists synth_late_derate]} {
  set_timing_derate -cell_delay -late $synth_late_derate
  set_timing_derate -net_delay -late $synth_late_derate
}

# The constraints count port delays from the registers' mean clock arrival once the tree
# is built. Without a latency, synthesis counts them from the clock's source and gives
# inputs the depth of its estimated tree, so a grade may give the clocks a latency of
# its own, under which the ports are timed as the sign-off times them.
if {[info exists synth_port_latency]} {
  set_clock_latency $synth_port_latency [get_clocks $synth_port_clocks]
}

# the cell inside every clock gate wrapper stays, even one whose enable turns out constant
set_dont_touch [get_cells -hierarchical *.u_icg]

synthesize -effort $synth_effort -stages [file dirname $netlist]/stages

write_verilog $netlist
report_design_area
report_cell_usage
report_checks -path_count 5 -group_path_count 3
report_wns
report_tns
