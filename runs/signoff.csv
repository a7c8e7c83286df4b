name,figure,value
ranging_rx,bench_macs_per_sample,304
ranging_rx,bench_tracked_beams,16
ranging_rx,cell_area_um2,24978
ranging_rx,core_area_um2,74817.8
ranging_rx,die_area_um2,77248.6
ranging_rx,excepted_endpoints,482
ranging_rx,exceptions,21
ranging_rx,hold_slack_ns,0.008898
ranging_rx,mac_rate_margin,0
ranging_rx,max_delays_ns,0.8138
ranging_rx,period_ns,0.8138
ranging_rx,power_mw,103.14
ranging_rx,setup_slack_ns,0.034862
ranging_rx,synth_cells,113702
ranging_rx,timed_endpoints,161758
ranging_rx,wire_length_um,1.15354e+06
