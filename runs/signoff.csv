name,figure,value
ospi,bench_flash_cycles_per_line,16
ospi,bench_fullload_flash_cycles_per_line,16
ospi,bench_fullload_from_ns,12909.7
ospi,bench_fullload_to_ns,25409.7
ospi,bench_hit_cycles_per_beat,1
ospi,bench_hit_latency_cycles,5
ospi,cell_area_um2,5667.73
ospi,core_area_um2,33678.5
ospi,die_area_um2,35315.4
ospi,excepted_endpoints,3282
ospi,exceptions,22
ospi,hold_slack_ns,0.010664
ospi,max_delays_ns,1.25
ospi,period_ns,1.25
ospi,power_mw,59.4693
ospi,setup_slack_ns,0.050993
ospi,synth_cells,34113
ospi,timed_endpoints,30644
ospi,wire_length_um,369021
ospi_900,bench_flash_cycles_per_line,16
ospi_900,bench_fullload_flash_cycles_per_line,16
ospi_900,bench_fullload_from_ns,12850
ospi_900,bench_fullload_to_ns,23970
ospi_900,bench_hit_cycles_per_beat,1
ospi_900,bench_hit_latency_cycles,5
ospi_900,cell_area_um2,5681.65
ospi_900,core_area_um2,33678.5
ospi_900,die_area_um2,35315.4
ospi_900,excepted_endpoints,3280
ospi_900,exceptions,22
ospi_900,hold_slack_ns,0.011854
ospi_900,max_delays_ns,1.111
ospi_900,period_ns,1.111
ospi_900,power_mw,66.4352
ospi_900,setup_slack_ns,0.02701
ospi_900,synth_cells,34223
ospi_900,timed_endpoints,30643
ospi_900,wire_length_um,376892
ospi_eco,bench_flash_cycles_per_line,16
ospi_eco,bench_fullload_flash_cycles_per_line,16
ospi_eco,bench_fullload_from_ns,12909.7
ospi_eco,bench_fullload_to_ns,25409.7
ospi_eco,bench_hit_cycles_per_beat,1
ospi_eco,bench_hit_latency_cycles,5
ospi_eco,cell_area_um2,5482.84
ospi_eco,core_area_um2,33678.5
ospi_eco,die_area_um2,35315.4
ospi_eco,excepted_endpoints,3152
ospi_eco,exceptions,22
ospi_eco,hold_slack_ns,0.004777
ospi_eco,max_delays_ns,1.25
ospi_eco,period_ns,1.25
ospi_eco,power_mw,59.4351
ospi_eco,setup_slack_ns,0.104438
ospi_eco,synth_cells,32671
ospi_eco,timed_endpoints,29666
ospi_eco,wire_length_um,362770
ospi_spare,bench_flash_cycles_per_line,16
ospi_spare,bench_fullload_flash_cycles_per_line,16
ospi_spare,bench_fullload_from_ns,12909.7
ospi_spare,bench_fullload_to_ns,25409.7
ospi_spare,bench_hit_cycles_per_beat,1
ospi_spare,bench_hit_latency_cycles,5
ospi_spare,cell_area_um2,5598.75
ospi_spare,core_area_um2,33678.5
ospi_spare,die_area_um2,35315.4
ospi_spare,excepted_endpoints,3152
ospi_spare,exceptions,22
ospi_spare,hold_slack_ns,0.004776
ospi_spare,max_delays_ns,1.25
ospi_spare,period_ns,1.25
ospi_spare,power_mw,59.4357
ospi_spare,setup_slack_ns,0.104319
ospi_spare,synth_cells,32671
ospi_spare,timed_endpoints,29666
ospi_spare,wire_length_um,363414
