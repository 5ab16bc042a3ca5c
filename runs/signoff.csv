name,figure,value
acq_corr,bench_round_cycles,8304
acq_corr,bench_round_latency_cycles,7263
acq_corr,cell_area_um2,282620
acq_corr,core_area_um2,1.0499e+06
acq_corr,die_area_um2,1.06825e+06
acq_corr,excepted_endpoints,1336
acq_corr,exceptions,10
acq_corr,hold_slack_ns,0.038105
acq_corr,max_delays_ns,8
acq_corr,period_ns,40
acq_corr,power_mw,23.7464
acq_corr,setup_slack_ns,0.78363
acq_corr,synth_cells,16347
acq_corr,timed_endpoints,7233
acq_corr,wire_length_um,794469
acq_engine,bench_round_cycles,8304
acq_engine,bench_round_latency_cycles,7263
acq_engine,cell_area_um2,348534
acq_engine,core_area_um2,6.33416e+06
acq_engine,die_area_um2,6.37823e+06
acq_engine,excepted_endpoints,2476
acq_engine,exceptions,19
acq_engine,hold_slack_ns,0.068987
acq_engine,max_delays_ns,24
acq_engine,period_ns,40
acq_engine,power_mw,122.028
acq_engine,setup_slack_ns,0.110552
acq_engine,synth_cells,12789
acq_engine,timed_endpoints,10205
acq_engine,wire_length_um,1.88913e+06
