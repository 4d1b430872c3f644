name,figure,value
ospi,bench_flash_cycles_per_line,16
ospi,bench_hit_cycles_per_beat,1
ospi,bench_hit_latency_cycles,5
ospi,cell_area_um2,5488.83
ospi,core_area_um2,33678.5
ospi,die_area_um2,35315.4
ospi,excepted_endpoints,3126
ospi,exceptions,22
ospi,hold_slack_ns,0.006322
ospi,max_delays_ns,1.25
ospi,period_ns,1.25
ospi,power_mw,40.0139
ospi,setup_slack_ns,0.035635
ospi,synth_cells,32826
ospi,timed_endpoints,29585
ospi,wire_length_um,365413
