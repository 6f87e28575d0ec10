name,figure,value
acq,bench_engine_end_ns,2.60771e+06
acq,bench_engine_start_ns,1.94868e+06
acq,bench_hypothesis_cycles,45333
acq,cell_area_um2,582459
acq,core_area_um2,4.19081e+06
acq,die_area_um2,4.27969e+06
acq,excepted_endpoints,2350
acq,exceptions,16
acq,hold_slack_ns,-0.013438
acq,max_delays_ns,13.333
acq,period_ns,13.333
acq,power_mw,97.2596
acq,setup_slack_ns,-4.4833
acq,synth_cells,89493
acq,timed_endpoints,20487
acq,wire_length_um,3.45616e+06
