name,figure,value
cupola_ssu,bench_index_to_beat_cycles,12
cupola_ssu,bench_rows_per_kcycle,1000
cupola_ssu,bench_rows_per_kcycle_bound_plus1,992
cupola_ssu,bench_rows_per_kcycle_bound_plus2,981
cupola_ssu,cell_area_um2,7539.87
cupola_ssu,core_area_um2,17257.8
cupola_ssu,die_area_um2,17874.1
cupola_ssu,excepted_endpoints,569
cupola_ssu,exceptions,16
cupola_ssu,hold_slack_ns,0.003098
cupola_ssu,max_delays_ns,5.943
cupola_ssu,period_ns,0.943
cupola_ssu,power_mw,96.1982
cupola_ssu,power_without_clock_mw,88.319
cupola_ssu,setup_slack_ns,0.007237
cupola_ssu,synth_cells,39676
cupola_ssu,timed_endpoints,41894
cupola_ssu,wire_length_um,513350
cupola_ssu_a1,bench_index_to_beat_cycles,12
cupola_ssu_a1,bench_rows_per_kcycle,1000
cupola_ssu_a1,bench_rows_per_kcycle_bound_plus1,982
cupola_ssu_a1,bench_rows_per_kcycle_bound_plus2,966
cupola_ssu_a1,cell_area_um2,7539.87
cupola_ssu_a1,core_area_um2,17257.8
cupola_ssu_a1,die_area_um2,17874.1
cupola_ssu_a1,excepted_endpoints,573
cupola_ssu_a1,exceptions,16
cupola_ssu_a1,hold_slack_ns,0.003098
cupola_ssu_a1,max_delays_ns,5.943
cupola_ssu_a1,period_ns,0.943
cupola_ssu_a1,power_mw,96.0589
cupola_ssu_a1,power_without_clock_mw,88.194
cupola_ssu_a1,setup_slack_ns,0.007235
cupola_ssu_a1,synth_cells,39840
cupola_ssu_a1,timed_endpoints,41900
cupola_ssu_a1,wire_length_um,513900
