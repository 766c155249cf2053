name,figure,value
brehat_cfu,bench_latency_cycles,845
brehat_cfu,bench_modification_cycles,42
brehat_cfu,cell_area_um2,22247.5
brehat_cfu,core_area_um2,55062.6
brehat_cfu,die_area_um2,57117.1
brehat_cfu,excepted_endpoints,4
brehat_cfu,exceptions,4
brehat_cfu,hold_slack_ns,0.01382
brehat_cfu,max_delays_ns,10.941
brehat_cfu,period_ns,0.941
brehat_cfu,power_mw,138.831
brehat_cfu,setup_slack_ns,0.007109
brehat_cfu,synth_cells,162142
brehat_cfu,timed_endpoints,87413
brehat_cfu,wire_length_um,926762
