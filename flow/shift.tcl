source [file join [file dirname [info script]] corners.tcl]

# Shift paths run from each flop's QN to the next SI, which the functional mode never
# times, so their hold is repaired here on the built tree.
read_db $results/cts_func.odb
read_constraints $::env(FLOW_SDC)

# scan_clk reaches the three root multiplexers from the south edge, and only its own
# net gets a tree: the trees behind the multiplexers stay as they were built
set scan_clock_nets [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
clock_tree_synthesis -clk_nets $scan_clock_nets -root_buf $clock_root_buffer -buf_list $clock_buffers
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[flow_options hold]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage cts
file delete -force $results/cts_timing_shift.txt
report_slack_summary $results/cts_timing_shift.txt slow
report_slack_summary $results/cts_timing_shift.txt fast
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $results/cts_hold_shift.rpt
