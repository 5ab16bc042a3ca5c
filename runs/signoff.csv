name,figure,value
acq_corr,bench_round_cycles,8304
acq_corr,bench_round_latency_cycles,7263
acq_corr,cell_area_um2,280682
acq_corr,core_area_um2,1.0499e+06
acq_corr,die_area_um2,1.06825e+06
acq_corr,excepted_endpoints,1488
acq_corr,exceptions,10
acq_corr,hold_slack_ns,0.08288
acq_corr,max_delays_ns,8
acq_corr,period_ns,40
acq_corr,power_mw,23.651
acq_corr,setup_slack_ns,0.709943
acq_corr,synth_cells,16377
acq_corr,timed_endpoints,7381
acq_corr,wire_length_um,980937
acq_engine,bench_round_cycles,8304
acq_engine,bench_round_latency_cycles,7263
acq_engine,cell_area_um2,344876
acq_engine,core_area_um2,6.33416e+06
acq_engine,die_area_um2,6.37823e+06
acq_engine,excepted_endpoints,2564
acq_engine,exceptions,19
acq_engine,hold_slack_ns,0.079715
acq_engine,max_delays_ns,24
acq_engine,period_ns,40
acq_engine,power_mw,121.462
acq_engine,setup_slack_ns,0.142427
acq_engine,synth_cells,12676
acq_engine,timed_endpoints,10307
acq_engine,wire_length_um,1.81869e+06
