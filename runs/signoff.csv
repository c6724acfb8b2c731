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
combiner,bench_latency_cycles,27
combiner,bench_words_per_shot,4096
combiner,cell_area_um2,338699
combiner,core_area_um2,1.33845e+07
combiner,die_area_um2,1.33845e+07
combiner,excepted_endpoints,218
combiner,exceptions,4
combiner,hold_slack_ns,0.077208
combiner,max_delays_ns,50
combiner,period_ns,10
combiner,power_mw,88.481
combiner,setup_slack_ns,1.08787
combiner,synth_cells,15706
combiner,timed_endpoints,11528
combiner,wire_length_um,2.06572e+06
