name,figure,value
snare_channel,bench_node_words_per_kcycle,981
snare_channel,bench_peak_from_ns,2.07378e+06
snare_channel,bench_peak_to_ns,2.25927e+06
snare_channel,cell_area_um2,637085
snare_channel,core_area_um2,1.58427e+06
snare_channel,die_area_um2,1.62287e+06
snare_channel,excepted_endpoints,12
snare_channel,exceptions,8
snare_channel,hold_slack_ns,0.045018
snare_channel,max_delays_ns,27.8125
snare_channel,period_ns,7.8125
snare_channel,power_mw,32.5898
snare_channel,setup_slack_ns,0.462413
snare_channel,synth_cells,29883
snare_channel,timed_endpoints,37414
snare_channel,wire_length_um,2.15762e+06
