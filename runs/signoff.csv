name,figure,value
engine,bench_burst_cycles_per_header,3
engine,bench_cycles_per_header,2.751
engine,bench_engine_burst_cycles_per_header,1.929
engine,bench_steady_cycles,6599
engine,bench_steady_end_ns,12386.4
engine,bench_steady_headers,2399
engine,bench_steady_start_ns,5351.9
engine,cell_area_um2,6392.27
engine,core_area_um2,18670.8
engine,die_area_um2,19311.4
engine,excepted_endpoints,15910
engine,exceptions,10
engine,hold_slack_ns,0.009101
engine,max_delays_ns,11.0667
engine,period_ns,1.0667
engine,power_mw,61.4709
engine,setup_slack_ns,0.049308
engine,synth_cells,31825
engine,timed_endpoints,40418
engine,wire_length_um,307990
tmu,bench_burst_cycles_per_header,3
tmu,bench_cycles_per_header,2.751
tmu,bench_engine_burst_cycles_per_header,1.929
tmu,bench_steady_cycles,6599
tmu,bench_steady_end_ns,12386.4
tmu,bench_steady_headers,2399
tmu,bench_steady_start_ns,5351.9
tmu,cell_area_um2,7661.94
tmu,core_area_um2,96463.8
tmu,die_area_um2,96463.8
tmu,excepted_endpoints,16040
tmu,exceptions,14
tmu,hold_slack_ns,0.014643
tmu,max_delays_ns,11.0667
tmu,period_ns,1.0667
tmu,power_mw,61.6092
tmu,setup_slack_ns,0.023833
tmu,synth_cells,33053
tmu,timed_endpoints,41783
tmu,wire_length_um,550051
