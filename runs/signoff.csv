name,figure,value
snare_channel,bench_node_words_per_kcycle,981
snare_channel,bench_peak_from_ns,2.10574e+06
snare_channel,bench_peak_to_ns,2.29134e+06
snare_channel,cell_area_um2,632583
snare_channel,core_area_um2,1.63683e+06
snare_channel,die_area_um2,1.67637e+06
snare_channel,excepted_endpoints,12
snare_channel,exceptions,8
snare_channel,hold_slack_ns,0.048745
snare_channel,max_delays_ns,27.8125
snare_channel,period_ns,7.8125
snare_channel,power_mw,32.8089
snare_channel,setup_slack_ns,0.5515
snare_channel,synth_cells,29820
snare_channel,timed_endpoints,37414
snare_channel,wire_length_um,2.26225e+06
snare_channel_eco,bench_node_words_per_kcycle,981
snare_channel_eco,bench_peak_from_ns,2.10574e+06
snare_channel_eco,bench_peak_to_ns,2.29134e+06
snare_channel_eco,cell_area_um2,630595
snare_channel_eco,core_area_um2,1.63683e+06
snare_channel_eco,die_area_um2,1.67637e+06
snare_channel_eco,excepted_endpoints,12
snare_channel_eco,exceptions,8
snare_channel_eco,hold_slack_ns,0.092644
snare_channel_eco,max_delays_ns,27.8125
snare_channel_eco,period_ns,7.8125
snare_channel_eco,power_mw,32.5306
snare_channel_eco,setup_slack_ns,0.515904
snare_channel_eco,synth_cells,29820
snare_channel_eco,timed_endpoints,37414
snare_channel_eco,wire_length_um,2.18237e+06
snare_top,bench_node_words_per_kcycle,981
snare_top,bench_peak_from_ns,2.10574e+06
snare_top,bench_peak_to_ns,2.29134e+06
snare_top,cell_area_um2,202743
snare_top,core_area_um2,7.84569e+06
snare_top,die_area_um2,8.19618e+06
snare_top,excepted_endpoints,11610
snare_top,exceptions,30
snare_top,hold_slack_ns,0.040755
snare_top,max_delays_ns,39.0625
snare_top,multicycles,10
snare_top,period_ns,7.8125
snare_top,power_mw,155.746
snare_top,setup_slack_ns,0.396096
snare_top,synth_cells,6195
snare_top,timed_endpoints,18317
snare_top,wire_length_um,2.42646e+06
snare_top_eco,bench_node_words_per_kcycle,981
snare_top_eco,bench_peak_from_ns,2.10574e+06
snare_top_eco,bench_peak_to_ns,2.29134e+06
snare_top_eco,cell_area_um2,209013
snare_top_eco,core_area_um2,7.84569e+06
snare_top_eco,die_area_um2,8.19618e+06
snare_top_eco,excepted_endpoints,11578
snare_top_eco,exceptions,30
snare_top_eco,hold_slack_ns,0.038231
snare_top_eco,max_delays_ns,39.0625
snare_top_eco,multicycles,10
snare_top_eco,period_ns,7.8125
snare_top_eco,power_mw,155.012
snare_top_eco,setup_slack_ns,0.393332
snare_top_eco,synth_cells,6145
snare_top_eco,timed_endpoints,18267
snare_top_eco,wire_length_um,2.33149e+06
