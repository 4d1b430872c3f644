source [file join [file dirname [info script]] corners.tcl]

read_db $results/grouted.odb
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$clock_layer_max
flow_hook clock_layers

# Fill goes in before the route, because decap cells added after it can break
# spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $results/routed_drc.rpt -bottom_routing_layer $route_layer_min -top_routing_layer $route_layer_max \
  {*}[flow_options route]
flow_hook after_route
write_stage routed
