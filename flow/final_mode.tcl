source [file join [file dirname [info script]] corners.tcl]

# one more mode on the extracted layout
read_db $results/final.odb
read_constraints $::env(FLOW_SDC)
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef
set mode [file rootname [file tail $::env(FLOW_SDC)]]
file delete -force $results/final_timing_$mode.txt
report_slack_summary $results/final_timing_$mode.txt slow
report_slack_summary $results/final_timing_$mode.txt fast
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $results/final_hold_$mode.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $results/final_setup_$mode.rpt
