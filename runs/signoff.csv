name,figure,value
engine,bench_burst_cycles_per_header,3
engine,bench_cycles_per_header,2.754
engine,bench_engine_burst_cycles_per_header,2.294
engine,bench_steady_cycles,6606
engine,bench_steady_end_ns,12377.9
engine,bench_steady_headers,2399
engine,bench_steady_start_ns,5335.9
engine,cell_area_um2,6392.27
engine,core_area_um2,18670.8
engine,die_area_um2,19311.4
engine,excepted_endpoints,15910
engine,exceptions,10
engine,hold_slack_ns,0.009101
engine,max_delays_ns,11.0667
engine,period_ns,1.0667
engine,power_mw,61.4579
engine,setup_slack_ns,0.049308
engine,synth_cells,31825
engine,timed_endpoints,40418
engine,wire_length_um,307990
tmu,bench_burst_cycles_per_header,3
tmu,bench_cycles_per_header,2.754
tmu,bench_engine_burst_cycles_per_header,2.294
tmu,bench_steady_cycles,6606
tmu,bench_steady_end_ns,12377.9
tmu,bench_steady_headers,2399
tmu,bench_steady_start_ns,5335.9
tmu,cell_area_um2,7561.74
tmu,core_area_um2,96463.8
tmu,die_area_um2,96463.8
tmu,excepted_endpoints,16040
tmu,exceptions,14
tmu,hold_slack_ns,0.014225
tmu,max_delays_ns,11.0667
tmu,period_ns,1.0667
tmu,power_mw,307.221
tmu,setup_slack_ns,0.051903
tmu,synth_cells,32730
tmu,timed_endpoints,41783
tmu,wire_length_um,556607
