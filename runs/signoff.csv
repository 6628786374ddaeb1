name,figure,value
racon,bench_retune_latency_cycles,99.4
racon,bench_throughput_msps,50
racon,bench_virus_start_ns,594840
racon,cell_area_um2,965606
racon,core_area_um2,3.1558e+06
racon,die_area_um2,6.43692e+06
racon,excepted_endpoints,1456
racon,exceptions,25
racon,hold_slack_ns,0.124106
racon,max_delays_ns,57.1428
racon,period_ns,7.1428
racon,power_mw,124.358
racon,setup_slack_ns,0.493818
racon,synth_cells,36800
racon,timed_endpoints,68307
racon,wire_length_um,2.78889e+06
racon_eco,bench_retune_latency_cycles,99.4
racon_eco,bench_throughput_msps,50
racon_eco,bench_virus_start_ns,594840
racon_eco,cell_area_um2,968236
racon_eco,core_area_um2,3.1558e+06
racon_eco,die_area_um2,6.43692e+06
racon_eco,excepted_endpoints,1456
racon_eco,exceptions,25
racon_eco,hold_slack_ns,0.124106
racon_eco,max_delays_ns,57.1428
racon_eco,period_ns,7.1428
racon_eco,power_mw,124.568
racon_eco,setup_slack_ns,0.147549
racon_eco,synth_cells,36882
racon_eco,timed_endpoints,68514
racon_eco,wire_length_um,2.81073e+06
racon_eco2,bench_retune_latency_cycles,100.4
racon_eco2,bench_throughput_msps,50
racon_eco2,bench_virus_start_ns,594848
racon_eco2,cell_area_um2,975282
racon_eco2,core_area_um2,3.1558e+06
racon_eco2,die_area_um2,6.43692e+06
racon_eco2,excepted_endpoints,2184
racon_eco2,exceptions,27
racon_eco2,hold_slack_ns,0.110966
racon_eco2,max_delays_ns,57.1428
racon_eco2,period_ns,7.1428
racon_eco2,power_mw,124.932
racon_eco2,setup_slack_ns,0.493679
racon_eco2,synth_cells,37020
racon_eco2,timed_endpoints,89094
racon_eco2,wire_length_um,2.89753e+06
