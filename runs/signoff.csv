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
mfc_1067,bench_bist_cycles,3305
mfc_1067,bench_cycles,4307
mfc_1067,bench_fab_link_low_cycles,13
mfc_1067,bench_get_beat_pct,100
mfc_1067,bench_list_get_beat_pct,100
mfc_1067,bench_list_put_beat_pct,94.12
mfc_1067,bench_list_stream_put_beat_pct,94.46
mfc_1067,bench_put_beat_pct,100
mfc_1067,bench_rfl_link_low_cycles,13
mfc_1067,cell_area_um2,12636.5
mfc_1067,core_area_um2,41944.5
mfc_1067,die_area_um2,42841.7
mfc_1067,excepted_endpoints,194
mfc_1067,exceptions,22
mfc_1067,hold_slack_ns,0.009294
mfc_1067,max_delays_ns,0.9375
mfc_1067,period_ns,0.9375
mfc_1067,power_mw,87.1931
mfc_1067,setup_slack_ns,0.05185
mfc_1067,synth_cells,64614
mfc_1067,timed_endpoints,143678
mfc_1067,wire_length_um,654991
mfc_eco,bench_bist_cycles,2892
mfc_eco,bench_cycles,4310
mfc_eco,bench_fab_link_low_cycles,13
mfc_eco,bench_get_beat_pct,100
mfc_eco,bench_list_get_beat_pct,100
mfc_eco,bench_list_put_beat_pct,94.12
mfc_eco,bench_list_stream_put_beat_pct,94.46
mfc_eco,bench_put_beat_pct,100
mfc_eco,bench_rfl_link_low_cycles,13
mfc_eco,cell_area_um2,12636.5
mfc_eco,core_area_um2,41944.5
mfc_eco,die_area_um2,42841.7
mfc_eco,excepted_endpoints,194
mfc_eco,exceptions,22
mfc_eco,hold_slack_ns,0.009294
mfc_eco,max_delays_ns,1.072
mfc_eco,period_ns,1.072
mfc_eco,power_mw,76.4098
mfc_eco,setup_slack_ns,0.18635
mfc_eco,synth_cells,64614
mfc_eco,timed_endpoints,143678
mfc_eco,wire_length_um,654991
