name,figure,value
ranging_rx,bench_macs_per_sample,304
ranging_rx,bench_tracked_beams,16
ranging_rx,cell_area_um2,25907
ranging_rx,core_area_um2,74817.8
ranging_rx,die_area_um2,77248.6
ranging_rx,excepted_endpoints,490
ranging_rx,exceptions,21
ranging_rx,hold_slack_ns,0.013308
ranging_rx,mac_rate_margin,0
ranging_rx,max_delays_ns,0.8138
ranging_rx,period_ns,0.8138
ranging_rx,power_mw,104.288
ranging_rx,setup_slack_ns,0.022501
ranging_rx,synth_cells,115244
ranging_rx,timed_endpoints,163370
ranging_rx,wire_length_um,1.18111e+06
