name,figure,value
acq,bench_engine_end_ns,2.85655e+06
acq,bench_engine_start_ns,2.19751e+06
acq,bench_hypothesis_cycles,45333
acq,cell_area_um2,502902
acq,core_area_um2,4.00216e+06
acq,die_area_um2,4.0889e+06
acq,excepted_endpoints,2332
acq,exceptions,18
acq,hold_slack_ns,0.025276
acq,max_delays_ns,19.9995
acq,period_ns,13.333
acq,power_mw,93.7485
acq,setup_slack_ns,-1.88909
acq,synth_cells,45626
acq,timed_endpoints,23630
acq,wire_length_um,2.88196e+06
acq-eco,bench_engine_end_ns,2.85655e+06
acq-eco,bench_engine_start_ns,2.19751e+06
acq-eco,bench_hypothesis_cycles,45333
acq-eco,cell_area_um2,502965
acq-eco,core_area_um2,4.00216e+06
acq-eco,die_area_um2,4.0889e+06
acq-eco,eco_changed_percent,0
acq-eco,excepted_endpoints,2332
acq-eco,exceptions,18
acq-eco,hold_slack_ns,0.027157
acq-eco,max_delays_ns,19.9995
acq-eco,period_ns,13.333
acq-eco,power_mw,93.7499
acq-eco,setup_slack_ns,-1.89058
acq-eco,synth_cells,45626
acq-eco,timed_endpoints,23630
acq-eco,wire_length_um,2.89687e+06
