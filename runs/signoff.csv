name,figure,value
ranging_rx,bench_macs_per_sample,304
ranging_rx,bench_tracked_beams,16
ranging_rx,cell_area_um2,27063.3
ranging_rx,core_area_um2,74817.8
ranging_rx,die_area_um2,77248.6
ranging_rx,excepted_endpoints,482
ranging_rx,exceptions,21
ranging_rx,hold_slack_ns,0.016511
ranging_rx,mac_rate_margin,0
ranging_rx,max_delays_ns,0.8138
ranging_rx,period_ns,0.8138
ranging_rx,power_mw,193.16
ranging_rx,setup_slack_ns,0.018784
ranging_rx,synth_cells,144196
ranging_rx,timed_endpoints,160522
ranging_rx,wire_length_um,1.21441e+06
ranging_rx_eco1,bench_macs_per_sample,304
ranging_rx_eco1,bench_tracked_beams,16
ranging_rx_eco1,cell_area_um2,27060
ranging_rx_eco1,core_area_um2,74817.8
ranging_rx_eco1,die_area_um2,77248.6
ranging_rx_eco1,excepted_endpoints,482
ranging_rx_eco1,exceptions,21
ranging_rx_eco1,hold_slack_ns,0.016155
ranging_rx_eco1,mac_rate_margin,0
ranging_rx_eco1,max_delays_ns,0.8138
ranging_rx_eco1,period_ns,0.8138
ranging_rx_eco1,power_mw,193.167
ranging_rx_eco1,setup_slack_ns,0.018846
ranging_rx_eco1,synth_cells,145509
ranging_rx_eco1,timed_endpoints,160524
ranging_rx_eco1,wire_length_um,1.21994e+06
