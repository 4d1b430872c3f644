source [file join [file dirname [info script]] corners.tcl]

read_db $results/routed.odb
read_constraints $::env(FLOW_SDC)
check_placement -verbose

# the DEF goes out before extraction, which drops the router's patches
write_stage final

# the timer takes the extracted values from the SPEF, once for each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef

file delete -force $results/final_timing.txt
report_slack_summary $results/final_timing.txt slow
report_slack_summary $results/final_timing.txt fast
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $results/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_limits.rpt
report_clock_skew > $results/final_skew.rpt
source [file join [file dirname [info script]] skew.tcl]
report_skew_schedule $results/final_clock_arrivals.txt
