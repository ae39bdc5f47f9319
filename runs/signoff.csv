name,figure,value
mfc,bench_bist_cycles,2892
mfc,bench_cycles,4310
mfc,bench_fab_link_low_cycles,13
mfc,bench_get_beat_pct,100
mfc,bench_list_get_beat_pct,100
mfc,bench_list_put_beat_pct,94.12
mfc,bench_list_stream_put_beat_pct,94.46
mfc,bench_put_beat_pct,100
mfc,bench_rfl_link_low_cycles,13
mfc,cell_area_um2,12869.5
mfc,core_area_um2,41944.5
mfc,die_area_um2,42841.7
mfc,excepted_endpoints,194
mfc,exceptions,23
mfc,hold_slack_ns,0.008
mfc,max_delays_ns,1.072
mfc,period_ns,1.072
mfc,power_mw,76.716
mfc,setup_slack_ns,0.198579
mfc,synth_cells,65983
mfc,timed_endpoints,143746
mfc,wire_length_um,652612
mfc_1067,bench_bist_cycles,3305
mfc_1067,bench_cycles,4307
mfc_1067,bench_fab_link_low_cycles,13
mfc_1067,bench_get_beat_pct,100
mfc_1067,bench_list_get_beat_pct,100
mfc_1067,bench_list_put_beat_pct,94.12
mfc_1067,bench_list_stream_put_beat_pct,94.46
mfc_1067,bench_put_beat_pct,100
mfc_1067,bench_rfl_link_low_cycles,13
mfc_1067,cell_area_um2,12869.5
mfc_1067,core_area_um2,41944.5
mfc_1067,die_area_um2,42841.7
mfc_1067,excepted_endpoints,194
mfc_1067,exceptions,23
mfc_1067,hold_slack_ns,0.008
mfc_1067,max_delays_ns,0.9375
mfc_1067,period_ns,0.9375
mfc_1067,power_mw,87.6057
mfc_1067,setup_slack_ns,0.064079
mfc_1067,synth_cells,65983
mfc_1067,timed_endpoints,143746
mfc_1067,wire_length_um,652612
