name,figure,value
bp_partition,bench_cycles,15790
bp_partition,bench_filter_window_end_ns,50027
bp_partition,bench_filter_window_start_ns,24451.2
bp_partition,bench_updates_per_cycle,8
bp_partition,bench_workload_updates_per_cycle,4.15
bp_partition,cell_area_um2,599345
bp_partition,core_area_um2,1.30021e+06
bp_partition,die_area_um2,1.34036e+06
bp_partition,excepted_endpoints,228
bp_partition,exceptions,4
bp_partition,hold_slack_ns,0.054108
bp_partition,max_delays_ns,14
bp_partition,period_ns,6.451
bp_partition,power_mw,31.6894
bp_partition,setup_slack_ns,0.254786
bp_partition,synth_cells,22363
bp_partition,timed_endpoints,24289
bp_partition,wire_length_um,1.77604e+06
nokomis_fbp,bench_cycles,15790
nokomis_fbp,bench_filter_window_end_ns,50027
nokomis_fbp,bench_filter_window_start_ns,24451.2
nokomis_fbp,bench_updates_per_cycle,8
nokomis_fbp,bench_workload_updates_per_cycle,4.15
nokomis_fbp,cell_area_um2,726990
nokomis_fbp,core_area_um2,6.84264e+06
nokomis_fbp,die_area_um2,6.88769e+06
nokomis_fbp,excepted_endpoints,3174
nokomis_fbp,exceptions,14
nokomis_fbp,hold_slack_ns,0.053913
nokomis_fbp,max_delays_ns,36.451
nokomis_fbp,period_ns,6.451
nokomis_fbp,power_mw,198.725
nokomis_fbp,setup_slack_ns,0.179087
nokomis_fbp,synth_cells,41417
nokomis_fbp,timed_endpoints,23635
nokomis_fbp,wire_length_um,3.75745e+06
