name,figure,value
channel,bench_latency_cycles,27
channel,bench_words_per_shot,4096
channel,cell_area_um2,212176
channel,core_area_um2,1.5043e+06
channel,die_area_um2,1.52116e+06
channel,excepted_endpoints,0
channel,exceptions,2
channel,hold_slack_ns,0.048202
channel,period_ns,10
channel,power_mw,18.7946
channel,setup_slack_ns,0.90958
channel,synth_cells,12048
channel,timed_endpoints,6276
channel,wire_length_um,788148
