name,figure,value
engine,bench_burst_cycles_per_header,3
engine,bench_cycles_per_header,3.435
engine,bench_engine_burst_cycles_per_header,2.302
engine,bench_steady_cycles,8240
engine,bench_steady_end_ns,14519.5
engine,bench_steady_headers,2399
engine,bench_steady_start_ns,5735.6
engine,cell_area_um2,5347.48
engine,core_area_um2,17036.9
engine,die_area_um2,17649.5
engine,excepted_endpoints,13366
engine,exceptions,10
engine,hold_slack_ns,0.008983
engine,max_delays_ns,11.0667
engine,period_ns,1.0667
engine,power_mw,60.772
engine,setup_slack_ns,0.03075
engine,synth_cells,26824
engine,timed_endpoints,34115
engine,wire_length_um,274379
tmu,bench_burst_cycles_per_header,3
tmu,bench_cycles_per_header,3.435
tmu,bench_engine_burst_cycles_per_header,2.302
tmu,bench_steady_cycles,8240
tmu,bench_steady_end_ns,14519.5
tmu,bench_steady_headers,2399
tmu,bench_steady_start_ns,5735.6
tmu,cell_area_um2,7673.19
tmu,core_area_um2,89023.1
tmu,die_area_um2,89023.1
tmu,excepted_endpoints,15608
tmu,exceptions,14
tmu,hold_slack_ns,0.011711
tmu,max_delays_ns,11.0667
tmu,period_ns,1.0667
tmu,power_mw,304.506
tmu,setup_slack_ns,0.067281
tmu,synth_cells,31692
tmu,timed_endpoints,40693
tmu,wire_length_um,578635
