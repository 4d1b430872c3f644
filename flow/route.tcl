source [file join [file dirname [info script]] corners.tcl]

read_db $results/cts.odb
read_constraints $::env(FLOW_SDC)
source [file join [file dirname [info script]] skew.tcl]
load_skew_taps
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$clock_layer_max
flow_hook clock_layers

# global route, judged before the detailed route
global_route -congestion_report_file $results/grouted_congestion.rpt -verbose
estimate_parasitics -global_routing
file delete -force $results/grouted_timing_before_repair.txt
report_slack_summary $results/grouted_timing_before_repair.txt slow
report_slack_summary $results/grouted_timing_before_repair.txt fast

# repair on the global routes, keeping the schedule
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin
read_constraints $::env(FLOW_SDC)
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[flow_options hold]
detailed_placement
retune_skew_taps
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/grouted_congestion.rpt
estimate_parasitics -global_routing

write_stage grouted
file delete -force $results/grouted_timing.txt
report_slack_summary $results/grouted_timing.txt slow
report_slack_summary $results/grouted_timing.txt fast
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/grouted_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $results/grouted_hold.rpt
report_skew_schedule $results/grouted_schedule.txt
