name,figure,value
acq_corr,bench_round_cycles,8304
acq_corr,bench_round_latency_cycles,7263
acq_corr,cell_area_um2,265485
acq_corr,core_area_um2,1.0499e+06
acq_corr,die_area_um2,1.06825e+06
acq_corr,excepted_endpoints,1480
acq_corr,exceptions,10
acq_corr,hold_slack_ns,0.084508
acq_corr,max_delays_ns,8
acq_corr,period_ns,40
acq_corr,power_mw,23.8314
acq_corr,setup_slack_ns,0.813176
acq_corr,synth_cells,16382
acq_corr,timed_endpoints,7381
acq_corr,wire_length_um,979910
