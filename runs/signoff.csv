name,figure,value
racon,bench_retune_latency_cycles,99.4
racon,cell_area_um2,941441
racon,core_area_um2,3.1558e+06
racon,die_area_um2,6.43692e+06
racon,excepted_endpoints,1472
racon,exceptions,26
racon,hold_slack_ns,0.029442
racon,max_delays_ns,57.1428
racon,multicycles,1
racon,period_ns,7.1428
racon,power_mw,122.957
racon,setup_slack_ns,0.529307
racon,synth_cells,36800
racon,timed_endpoints,68217
racon,wire_length_um,2.7469e+06
