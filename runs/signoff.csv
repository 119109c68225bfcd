name,figure,value
cdeq_stream,bench_stream_latency_cycles,10
cdeq_stream,bench_stream_samples_per_cycle,6
cdeq_stream,cell_area_um2,5132.85
cdeq_stream,core_area_um2,12926.9
cdeq_stream,die_area_um2,13544.8
cdeq_stream,excepted_endpoints,12462
cdeq_stream,exceptions,4
cdeq_stream,hold_slack_ns,0.008714
cdeq_stream,max_delays_ns,2.5
cdeq_stream,period_ns,0.909
cdeq_stream,power_mw,28.9026
cdeq_stream,setup_slack_ns,0.031418
cdeq_stream,synth_cells,28119
cdeq_stream,timed_endpoints,44362
cdeq_stream,wire_length_um,173882
