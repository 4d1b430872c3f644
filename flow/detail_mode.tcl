source [file join [file dirname [info script]] corners.tcl]

# hold of one more mode on the routed design, repaired and routed again
read_db $results/routed.odb
read_constraints $::env(FLOW_SDC)
flow_hook after_route
write_stage routed
