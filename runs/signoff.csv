name,figure,value
dunlin_tile,bench_array_off_end_ns,4418.53
dunlin_tile,bench_array_off_start_ns,2903.22
dunlin_tile,bench_peak_end_ns,18807.8
dunlin_tile,bench_peak_growth_pct,100
dunlin_tile,bench_peak_start_ns,14189.7
dunlin_tile,bench_round_interval_cycles,132
dunlin_tile,cell_area_um2,3911.48
dunlin_tile,core_area_um2,7681.09
dunlin_tile,die_area_um2,8161.53
dunlin_tile,excepted_endpoints,0
dunlin_tile,exceptions,3
dunlin_tile,hold_slack_ns,0.006186
dunlin_tile,period_ns,1.111
dunlin_tile,power_mw,5.25478
dunlin_tile,setup_slack_ns,0.209471
dunlin_tile,synth_cells,23500
dunlin_tile,timed_endpoints,32063
dunlin_tile,wire_length_um,177013
dunlin_ufd,bench_array_off_end_ns,4418.53
dunlin_ufd,bench_array_off_start_ns,2903.22
dunlin_ufd,bench_peak_end_ns,18807.8
dunlin_ufd,bench_peak_growth_pct,100
dunlin_ufd,bench_peak_start_ns,14189.7
dunlin_ufd,bench_round_interval_cycles,132
dunlin_ufd,cell_area_um2,6638.08
dunlin_ufd,core_area_um2,18238.7
dunlin_ufd,die_area_um2,99498.5
dunlin_ufd,excepted_endpoints,726
dunlin_ufd,exceptions,14
dunlin_ufd,hold_slack_ns,0.006716
dunlin_ufd,max_delays_ns,1.111
dunlin_ufd,period_ns,1.111
dunlin_ufd,power_mw,47.8778
dunlin_ufd,setup_slack_ns,0.057529
dunlin_ufd,synth_cells,32471
dunlin_ufd,timed_endpoints,56549
dunlin_ufd,wire_length_um,635572
