name,figure,value
channel,bench_latency_cycles,27
channel,bench_words_per_shot,4096
channel,cell_area_um2,212530
channel,core_area_um2,1.5043e+06
channel,die_area_um2,1.52116e+06
channel,excepted_endpoints,0
channel,exceptions,2
channel,hold_slack_ns,0.057536
channel,period_ns,10
channel,power_mw,18.5062
channel,setup_slack_ns,1.09578
channel,synth_cells,12048
channel,timed_endpoints,6276
channel,wire_length_um,803887
channel_111,bench_latency_cycles,27
channel_111,bench_words_per_shot,4096
channel_111,cell_area_um2,215999
channel_111,core_area_um2,1.5043e+06
channel_111,die_area_um2,1.52116e+06
channel_111,excepted_endpoints,0
channel_111,exceptions,2
channel_111,hold_slack_ns,0.059863
channel_111,period_ns,9
channel_111,power_mw,21.1448
channel_111,setup_slack_ns,0.775355
channel_111,synth_cells,12367
channel_111,timed_endpoints,6276
channel_111,wire_length_um,819349
channel_eco,bench_latency_cycles,27
channel_eco,bench_words_per_shot,4096
channel_eco,cell_area_um2,216585
channel_eco,core_area_um2,1.5043e+06
channel_eco,die_area_um2,1.52116e+06
channel_eco,excepted_endpoints,0
channel_eco,exceptions,2
channel_eco,hold_slack_ns,0.062161
channel_eco,period_ns,10
channel_eco,power_mw,18.9462
channel_eco,setup_slack_ns,0.86971
channel_eco,synth_cells,14941
channel_eco,timed_endpoints,6276
channel_eco,wire_length_um,814070
channel_lp,bench_latency_cycles,27
channel_lp,bench_words_per_shot,4096
channel_lp,cell_area_um2,213724
channel_lp,core_area_um2,1.5043e+06
channel_lp,die_area_um2,1.52116e+06
channel_lp,excepted_endpoints,0
channel_lp,exceptions,2
channel_lp,hold_slack_ns,0.094543
channel_lp,period_ns,10
channel_lp,power_mw,16.6816
channel_lp,setup_slack_ns,0.537062
channel_lp,synth_cells,12503
channel_lp,timed_endpoints,6276
channel_lp,wire_length_um,861762
channel_rect,bench_latency_cycles,27
channel_rect,bench_words_per_shot,4096
channel_rect,cell_area_um2,216585
channel_rect,core_area_um2,1.5043e+06
channel_rect,die_area_um2,1.52116e+06
channel_rect,excepted_endpoints,0
channel_rect,exceptions,2
channel_rect,hold_slack_ns,0.062161
channel_rect,period_ns,10
channel_rect,power_mw,18.9462
channel_rect,setup_slack_ns,0.86971
channel_rect,synth_cells,14941
channel_rect,timed_endpoints,6276
channel_rect,wire_length_um,814070
combiner,bench_latency_cycles,27
combiner,bench_words_per_shot,4096
combiner,cell_area_um2,337836
combiner,core_area_um2,1.33836e+07
combiner,die_area_um2,1.33836e+07
combiner,excepted_endpoints,218
combiner,exceptions,4
combiner,hold_slack_ns,0.056017
combiner,max_delays_ns,50
combiner,period_ns,10
combiner,power_mw,87.3685
combiner,setup_slack_ns,0.895222
combiner,synth_cells,15706
combiner,timed_endpoints,11528
combiner,wire_length_um,2.09411e+06
combiner_111,bench_latency_cycles,27
combiner_111,bench_words_per_shot,4096
combiner_111,cell_area_um2,347830
combiner_111,core_area_um2,1.33836e+07
combiner_111,die_area_um2,1.33836e+07
combiner_111,excepted_endpoints,314
combiner_111,exceptions,4
combiner_111,hold_slack_ns,0.046974
combiner_111,max_delays_ns,49
combiner_111,period_ns,9
combiner_111,power_mw,99.6728
combiner_111,setup_slack_ns,0.518765
combiner_111,synth_cells,15721
combiner_111,timed_endpoints,11624
combiner_111,wire_length_um,2.0908e+06
combiner_base_eco,bench_latency_cycles,27
combiner_base_eco,bench_reset_first_words,1
combiner_base_eco,bench_reset_zero_cycles,16516
combiner_base_eco,bench_words_per_shot,4096
combiner_base_eco,cell_area_um2,346614
combiner_base_eco,core_area_um2,1.33836e+07
combiner_base_eco,die_area_um2,1.33836e+07
combiner_base_eco,excepted_endpoints,314
combiner_base_eco,exceptions,4
combiner_base_eco,hold_slack_ns,0.055923
combiner_base_eco,max_delays_ns,50
combiner_base_eco,period_ns,10
combiner_base_eco,power_mw,89.3814
combiner_base_eco,setup_slack_ns,0.885482
combiner_base_eco,synth_cells,15552
combiner_base_eco,timed_endpoints,11624
combiner_base_eco,wire_length_um,2.07001e+06
combiner_eco,bench_latency_cycles,27
combiner_eco,bench_words_per_shot,4096
combiner_eco,cell_area_um2,343116
combiner_eco,core_area_um2,1.33836e+07
combiner_eco,die_area_um2,1.33836e+07
combiner_eco,excepted_endpoints,218
combiner_eco,exceptions,4
combiner_eco,hold_slack_ns,0.055975
combiner_eco,max_delays_ns,50
combiner_eco,period_ns,10
combiner_eco,power_mw,89.3922
combiner_eco,setup_slack_ns,0.885481
combiner_eco,synth_cells,20390
combiner_eco,timed_endpoints,11528
combiner_eco,wire_length_um,2.11097e+06
combiner_lp,bench_latency_cycles,27
combiner_lp,bench_words_per_shot,4096
combiner_lp,cell_area_um2,342876
combiner_lp,core_area_um2,1.33836e+07
combiner_lp,die_area_um2,1.33836e+07
combiner_lp,excepted_endpoints,314
combiner_lp,exceptions,4
combiner_lp,hold_slack_ns,0.062181
combiner_lp,max_delays_ns,50
combiner_lp,period_ns,10
combiner_lp,power_mw,79.8964
combiner_lp,setup_slack_ns,0.920754
combiner_lp,synth_cells,15927
combiner_lp,timed_endpoints,11624
combiner_lp,wire_length_um,2.07158e+06
combiner_metal_eco,bench_latency_cycles,27
combiner_metal_eco,bench_reset_first_words,1
combiner_metal_eco,bench_reset_zero_cycles,16516
combiner_metal_eco,bench_words_per_shot,4096
combiner_metal_eco,cell_area_um2,343116
combiner_metal_eco,core_area_um2,1.33836e+07
combiner_metal_eco,die_area_um2,1.33836e+07
combiner_metal_eco,excepted_endpoints,314
combiner_metal_eco,exceptions,4
combiner_metal_eco,hold_slack_ns,0.055975
combiner_metal_eco,max_delays_ns,50
combiner_metal_eco,period_ns,10
combiner_metal_eco,power_mw,89.3962
combiner_metal_eco,setup_slack_ns,0.583815
combiner_metal_eco,synth_cells,15552
combiner_metal_eco,timed_endpoints,11624
combiner_metal_eco,wire_length_um,2.11778e+06
combiner_rect,bench_latency_cycles,27
combiner_rect,bench_reset_first_words,1
combiner_rect,bench_reset_zero_cycles,16516
combiner_rect,bench_words_per_shot,4096
combiner_rect,cell_area_um2,354345
combiner_rect,core_area_um2,9.37688e+06
combiner_rect,die_area_um2,9.37688e+06
combiner_rect,excepted_endpoints,314
combiner_rect,exceptions,4
combiner_rect,hold_slack_ns,0.063639
combiner_rect,max_delays_ns,50
combiner_rect,period_ns,10
combiner_rect,power_mw,90.664
combiner_rect,setup_slack_ns,0.842894
combiner_rect,synth_cells,15644
combiner_rect,timed_endpoints,11624
combiner_rect,wire_length_um,2.49938e+06
