name,figure,value
cdeq_stream,bench_stream_latency_cycles,10
cdeq_stream,bench_stream_samples_per_cycle,6
cdeq_stream,cell_area_um2,5086.73
cdeq_stream,core_area_um2,12296.3
cdeq_stream,die_area_um2,12890.2
cdeq_stream,excepted_endpoints,12462
cdeq_stream,exceptions,4
cdeq_stream,hold_slack_ns,0.006626
cdeq_stream,max_delays_ns,2.5
cdeq_stream,period_ns,0.909
cdeq_stream,power_mw,28.6975
cdeq_stream,setup_slack_ns,0.022211
cdeq_stream,synth_cells,28119
cdeq_stream,timed_endpoints,44362
cdeq_stream,wire_length_um,170438
cdeq_stream_eco2,bench_stream_latency_cycles,10
cdeq_stream_eco2,bench_stream_samples_per_cycle,6
cdeq_stream_eco2,cell_area_um2,5086.73
cdeq_stream_eco2,core_area_um2,12296.3
cdeq_stream_eco2,die_area_um2,12890.2
cdeq_stream_eco2,excepted_endpoints,12462
cdeq_stream_eco2,exceptions,4
cdeq_stream_eco2,hold_slack_ns,0.00683
cdeq_stream_eco2,max_delays_ns,2.5
cdeq_stream_eco2,period_ns,0.909
cdeq_stream_eco2,power_mw,28.223
cdeq_stream_eco2,setup_slack_ns,0.022299
cdeq_stream_eco2,synth_cells,28119
cdeq_stream_eco2,timed_endpoints,44362
cdeq_stream_eco2,wire_length_um,170438
cdeq_stream_eco3,bench_stream_latency_cycles,10
cdeq_stream_eco3,bench_stream_samples_per_cycle,6
cdeq_stream_eco3,cell_area_um2,5129.94
cdeq_stream_eco3,core_area_um2,12296.3
cdeq_stream_eco3,die_area_um2,12890.2
cdeq_stream_eco3,excepted_endpoints,12462
cdeq_stream_eco3,exceptions,4
cdeq_stream_eco3,existing_nets_rerouted,0
cdeq_stream_eco3,hold_slack_ns,0.006335
cdeq_stream_eco3,max_delays_ns,2.5
cdeq_stream_eco3,period_ns,0.909
cdeq_stream_eco3,power_mw,28.2238
cdeq_stream_eco3,setup_slack_ns,0.022267
cdeq_stream_eco3,synth_cells,28119
cdeq_stream_eco3,timed_endpoints,44362
cdeq_stream_eco3,wire_length_um,170639
rishi_cdeq,bench_block_latency_cycles,14
rishi_cdeq,bench_block_samples_per_cycle,24
rishi_cdeq,bench_workload_end_ns,28700.5
rishi_cdeq,bench_workload_start_ns,27303.6
rishi_cdeq,cell_area_um2,1585.39
rishi_cdeq,core_area_um2,69599.8
rishi_cdeq,die_area_um2,70744.2
rishi_cdeq,excepted_endpoints,9374
rishi_cdeq,exceptions,18
rishi_cdeq,hold_slack_ns,0.006042
rishi_cdeq,max_delays_ns,9.409
rishi_cdeq,period_ns,0.909
rishi_cdeq,power_mw,128.707
rishi_cdeq,setup_slack_ns,0.049802
rishi_cdeq,synth_cells,5838
rishi_cdeq,timed_endpoints,20480
rishi_cdeq,wire_length_um,157068
rishi_cdeq_eco1,bench_block_latency_cycles,14
rishi_cdeq_eco1,bench_block_samples_per_cycle,24
rishi_cdeq_eco1,bench_workload_end_ns,28700.5
rishi_cdeq_eco1,bench_workload_start_ns,27303.6
rishi_cdeq_eco1,cell_area_um2,1610.42
rishi_cdeq_eco1,core_area_um2,69599.8
rishi_cdeq_eco1,die_area_um2,70744.2
rishi_cdeq_eco1,excepted_endpoints,9418
rishi_cdeq_eco1,exceptions,18
rishi_cdeq_eco1,hold_slack_ns,0.007276
rishi_cdeq_eco1,max_delays_ns,9.409
rishi_cdeq_eco1,period_ns,0.909
rishi_cdeq_eco1,power_mw,128.742
rishi_cdeq_eco1,setup_slack_ns,0.039753
rishi_cdeq_eco1,synth_cells,5892
rishi_cdeq_eco1,timed_endpoints,20557
rishi_cdeq_eco1,wire_length_um,167788
rishi_cdeq_eco2,bench_block_latency_cycles,14
rishi_cdeq_eco2,bench_block_samples_per_cycle,24
rishi_cdeq_eco2,bench_workload_end_ns,28700.5
rishi_cdeq_eco2,bench_workload_start_ns,27303.6
rishi_cdeq_eco2,cell_area_um2,1610.42
rishi_cdeq_eco2,core_area_um2,69599.8
rishi_cdeq_eco2,die_area_um2,70744.2
rishi_cdeq_eco2,excepted_endpoints,9418
rishi_cdeq_eco2,exceptions,18
rishi_cdeq_eco2,hold_slack_ns,0.007276
rishi_cdeq_eco2,max_delays_ns,9.409
rishi_cdeq_eco2,period_ns,0.909
rishi_cdeq_eco2,power_mw,126.801
rishi_cdeq_eco2,setup_slack_ns,0.045005
rishi_cdeq_eco2,synth_cells,5892
rishi_cdeq_eco2,timed_endpoints,20557
rishi_cdeq_eco2,wire_length_um,167788
rishi_cdeq_eco3,bench_block_latency_cycles,14
rishi_cdeq_eco3,bench_block_samples_per_cycle,24
rishi_cdeq_eco3,bench_workload_end_ns,28700.5
rishi_cdeq_eco3,bench_workload_start_ns,27303.6
rishi_cdeq_eco3,cell_area_um2,1645.32
rishi_cdeq_eco3,core_area_um2,69599.8
rishi_cdeq_eco3,die_area_um2,70744.2
rishi_cdeq_eco3,excepted_endpoints,9418
rishi_cdeq_eco3,exceptions,18
rishi_cdeq_eco3,existing_nets_rerouted,0
rishi_cdeq_eco3,hold_slack_ns,0.007276
rishi_cdeq_eco3,max_delays_ns,9.409
rishi_cdeq_eco3,period_ns,0.909
rishi_cdeq_eco3,power_mw,126.804
rishi_cdeq_eco3,setup_slack_ns,0.035277
rishi_cdeq_eco3,synth_cells,5892
rishi_cdeq_eco3,timed_endpoints,20557
rishi_cdeq_eco3,wire_length_um,167944
rishi_cdeq_eco4,bench_block_latency_cycles,14
rishi_cdeq_eco4,bench_block_samples_per_cycle,24
rishi_cdeq_eco4,bench_workload_end_ns,28700.5
rishi_cdeq_eco4,bench_workload_start_ns,27303.6
rishi_cdeq_eco4,cell_area_um2,1645.32
rishi_cdeq_eco4,core_area_um2,69599.8
rishi_cdeq_eco4,die_area_um2,70744.2
rishi_cdeq_eco4,excepted_endpoints,9426
rishi_cdeq_eco4,exceptions,18
rishi_cdeq_eco4,hold_slack_ns,0.007276
rishi_cdeq_eco4,max_delays_ns,9.409
rishi_cdeq_eco4,period_ns,0.909
rishi_cdeq_eco4,power_mw,126.815
rishi_cdeq_eco4,setup_slack_ns,0.035063
rishi_cdeq_eco4,synth_cells,5895
rishi_cdeq_eco4,timed_endpoints,20571
rishi_cdeq_eco4,wire_length_um,169191
rishi_cdeq_eco5,bench_block_latency_cycles,14
rishi_cdeq_eco5,bench_block_samples_per_cycle,24
rishi_cdeq_eco5,bench_workload_end_ns,28700.5
rishi_cdeq_eco5,bench_workload_start_ns,27303.6
rishi_cdeq_eco5,cell_area_um2,1670.12
rishi_cdeq_eco5,core_area_um2,69599.8
rishi_cdeq_eco5,die_area_um2,70744.2
rishi_cdeq_eco5,excepted_endpoints,9438
rishi_cdeq_eco5,exceptions,18
rishi_cdeq_eco5,hold_slack_ns,0.007276
rishi_cdeq_eco5,max_delays_ns,9.409
rishi_cdeq_eco5,period_ns,0.909
rishi_cdeq_eco5,power_mw,126.836
rishi_cdeq_eco5,setup_slack_ns,0.01177
rishi_cdeq_eco5,synth_cells,5903
rishi_cdeq_eco5,timed_endpoints,20606
rishi_cdeq_eco5,wire_length_um,179112
rishi_cdeq_eco6,bench_block_latency_cycles,14
rishi_cdeq_eco6,bench_block_samples_per_cycle,24
rishi_cdeq_eco6,bench_workload_end_ns,28706
rishi_cdeq_eco6,bench_workload_start_ns,27309.1
rishi_cdeq_eco6,cell_area_um2,1680.87
rishi_cdeq_eco6,core_area_um2,69599.8
rishi_cdeq_eco6,die_area_um2,70744.2
rishi_cdeq_eco6,excepted_endpoints,9468
rishi_cdeq_eco6,exceptions,18
rishi_cdeq_eco6,hold_slack_ns,0.007294
rishi_cdeq_eco6,max_delays_ns,9.409
rishi_cdeq_eco6,period_ns,0.909
rishi_cdeq_eco6,power_mw,126.862
rishi_cdeq_eco6,setup_slack_ns,0.008552
rishi_cdeq_eco6,synth_cells,5928
rishi_cdeq_eco6,timed_endpoints,20662
rishi_cdeq_eco6,wire_length_um,182928
rishi_cdeq_eco7,bench_block_latency_cycles,14
rishi_cdeq_eco7,bench_block_samples_per_cycle,24
rishi_cdeq_eco7,bench_workload_end_ns,28706
rishi_cdeq_eco7,bench_workload_start_ns,27309.1
rishi_cdeq_eco7,cell_area_um2,1681.19
rishi_cdeq_eco7,core_area_um2,69599.8
rishi_cdeq_eco7,die_area_um2,70744.2
rishi_cdeq_eco7,excepted_endpoints,9468
rishi_cdeq_eco7,exceptions,18
rishi_cdeq_eco7,hold_slack_ns,0.007294
rishi_cdeq_eco7,max_delays_ns,9.409
rishi_cdeq_eco7,period_ns,0.909
rishi_cdeq_eco7,power_mw,126.862
rishi_cdeq_eco7,setup_slack_ns,0.008552
rishi_cdeq_eco7,synth_cells,5924
rishi_cdeq_eco7,timed_endpoints,20662
rishi_cdeq_eco7,wire_length_um,182951
