name,figure,value
mfc,bench_bist_cycles,2892
mfc,bench_cycles,4309
mfc,bench_get_beat_pct,100
mfc,bench_list_get_beat_pct,100
mfc,bench_list_put_beat_pct,94.12
mfc,bench_list_stream_put_beat_pct,94.46
mfc,bench_put_beat_pct,100
mfc,cell_area_um2,12633.3
mfc,core_area_um2,41944.5
mfc,die_area_um2,42841.7
mfc,excepted_endpoints,186
mfc,exceptions,22
mfc,hold_slack_ns,0.00856
mfc,max_delays_ns,1.072
mfc,period_ns,1.072
mfc,power_mw,76.3734
mfc,setup_slack_ns,0.143628
mfc,synth_cells,65980
mfc,timed_endpoints,143630
mfc,wire_length_um,654907
