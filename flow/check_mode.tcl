source [file join [file dirname [info script]] setup.tcl]

read_db $results/placed.odb
read_constraints
estimate_parasitics -placement

# what the constraints of this mode leave open
set mode [file rootname [file tail $::env(FLOW_SDC)]]
check_setup -verbose > $results/placed_check_setup_$mode.rpt
report_checks -path_delay min_max -group_path_count 3 -digits 1 > $results/placed_timing_$mode.rpt
