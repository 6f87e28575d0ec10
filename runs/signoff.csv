name,figure,value
acq,bench_engine_end_ns,2.60771e+06
acq,bench_engine_start_ns,1.94868e+06
acq,bench_hypothesis_cycles,45333
acq,cell_area_um2,584921
acq,core_area_um2,4.16338e+06
acq,die_area_um2,4.25217e+06
acq,excepted_endpoints,2312
acq,exceptions,16
acq,hold_slack_ns,-1.03115
acq,max_delays_ns,13.333
acq,period_ns,13.333
acq,power_mw,98.3788
acq,setup_slack_ns,-14.1125
acq,synth_cells,89493
acq,timed_endpoints,20468
acq,wire_length_um,4.81798e+06
acq-eco,bench_engine_end_ns,2.60771e+06
acq-eco,bench_engine_start_ns,1.94868e+06
acq-eco,bench_hypothesis_cycles,45333
acq-eco,cell_area_um2,584984
acq-eco,core_area_um2,4.16338e+06
acq-eco,die_area_um2,4.25217e+06
acq-eco,eco_changed_percent,0
acq-eco,excepted_endpoints,2312
acq-eco,exceptions,16
acq-eco,hold_slack_ns,-1.03116
acq-eco,max_delays_ns,13.333
acq-eco,period_ns,13.333
acq-eco,power_mw,98.3788
acq-eco,setup_slack_ns,-14.1125
acq-eco,synth_cells,89493
acq-eco,timed_endpoints,20468
acq-eco,wire_length_um,4.83354e+06
