name,figure,value
dmac_tile,bench_conflict_deltas_per_kcycle,1833
dmac_tile,bench_deltas_per_kcycle,1872
dmac_tile,bench_peak_deltas_per_kcycle,2000
dmac_tile,cell_area_um2,3248.89
dmac_tile,core_area_um2,12893
dmac_tile,die_area_um2,13395.5
dmac_tile,excepted_endpoints,0
dmac_tile,exceptions,4
dmac_tile,hold_slack_ns,0.007142
dmac_tile,period_ns,0.909
dmac_tile,power_mw,34.1199
dmac_tile,setup_slack_ns,0.033723
dmac_tile,synth_cells,15973
dmac_tile,timed_endpoints,18770
dmac_tile,wire_length_um,177589
dmac_tile_1200,bench_conflict_deltas_per_kcycle,1680
dmac_tile_1200,bench_deltas_per_kcycle,1872
dmac_tile_1200,bench_peak_deltas_per_kcycle,1999
dmac_tile_1200,cell_area_um2,3336.39
dmac_tile_1200,core_area_um2,12893
dmac_tile_1200,die_area_um2,13395.5
dmac_tile_1200,excepted_endpoints,0
dmac_tile_1200,exceptions,4
dmac_tile_1200,hold_slack_ns,0.008364
dmac_tile_1200,period_ns,0.833
dmac_tile_1200,power_mw,37.8361
dmac_tile_1200,setup_slack_ns,0.029667
dmac_tile_1200,synth_cells,16892
dmac_tile_1200,timed_endpoints,18812
dmac_tile_1200,wire_length_um,189592
dmac_tile_eco,bench_conflict_deltas_per_kcycle,1833
dmac_tile_eco,bench_deltas_per_kcycle,1872
dmac_tile_eco,bench_peak_deltas_per_kcycle,2000
dmac_tile_eco,cell_area_um2,3285.02
dmac_tile_eco,core_area_um2,12893
dmac_tile_eco,die_area_um2,13395.5
dmac_tile_eco,excepted_endpoints,0
dmac_tile_eco,exceptions,4
dmac_tile_eco,hold_slack_ns,0.006425
dmac_tile_eco,period_ns,0.909
dmac_tile_eco,power_mw,34.1905
dmac_tile_eco,setup_slack_ns,0.027072
dmac_tile_eco,synth_cells,16586
dmac_tile_eco,timed_endpoints,18770
dmac_tile_eco,wire_length_um,188960
dmac_top,bench_conflict_deltas_per_kcycle,1833
dmac_top,bench_deltas_per_kcycle,1872
dmac_top,bench_peak_deltas_per_kcycle,2000
dmac_top,cell_area_um2,3498.94
dmac_top,core_area_um2,82986
dmac_top,die_area_um2,127577
dmac_top,excepted_endpoints,1704
dmac_top,exceptions,17
dmac_top,hold_slack_ns,0.0079
dmac_top,max_delays_ns,0.909
dmac_top,period_ns,0.909
dmac_top,power_mw,163.364
dmac_top,setup_slack_ns,0.059583
dmac_top,synth_cells,13598
dmac_top,timed_endpoints,23182
dmac_top,wire_length_um,265328
dmac_top_1200,bench_conflict_deltas_per_kcycle,1680
dmac_top_1200,bench_deltas_per_kcycle,1872
dmac_top_1200,bench_peak_deltas_per_kcycle,1999
dmac_top_1200,cell_area_um2,3709.0
dmac_top_1200,core_area_um2,82986
dmac_top_1200,die_area_um2,127577
dmac_top_1200,excepted_endpoints,1704
dmac_top_1200,exceptions,17
dmac_top_1200,hold_slack_ns,0.004349
dmac_top_1200,max_delays_ns,0.833
dmac_top_1200,period_ns,0.833
dmac_top_1200,power_mw,182.4
dmac_top_1200,setup_slack_ns,0.047086
dmac_top_1200,synth_cells,13791
dmac_top_1200,timed_endpoints,23294
dmac_top_1200,wire_length_um,285720
dmac_top_1200_eco,bench_conflict_deltas_per_kcycle,1680
dmac_top_1200_eco,bench_deltas_per_kcycle,1872
dmac_top_1200_eco,bench_peak_deltas_per_kcycle,1999
dmac_top_1200_eco,cell_area_um2,3709.0
dmac_top_1200_eco,core_area_um2,82986
dmac_top_1200_eco,die_area_um2,127577
dmac_top_1200_eco,excepted_endpoints,1704
dmac_top_1200_eco,exceptions,17
dmac_top_1200_eco,hold_slack_ns,0.004309
dmac_top_1200_eco,max_delays_ns,0.833
dmac_top_1200_eco,period_ns,0.833
dmac_top_1200_eco,power_mw,182.4
dmac_top_1200_eco,setup_slack_ns,0.047176
dmac_top_1200_eco,synth_cells,13794
dmac_top_1200_eco,timed_endpoints,23294
dmac_top_1200_eco,wire_length_um,285916
dmac_top_eco,bench_conflict_deltas_per_kcycle,1833
dmac_top_eco,bench_deltas_per_kcycle,1872
dmac_top_eco,bench_peak_deltas_per_kcycle,2000
dmac_top_eco,cell_area_um2,3498.94
dmac_top_eco,core_area_um2,82986
dmac_top_eco,die_area_um2,127577
dmac_top_eco,excepted_endpoints,1704
dmac_top_eco,exceptions,17
dmac_top_eco,hold_slack_ns,0.0079
dmac_top_eco,max_delays_ns,0.909
dmac_top_eco,period_ns,0.909
dmac_top_eco,power_mw,163.648
dmac_top_eco,setup_slack_ns,0.059583
dmac_top_eco,synth_cells,13598
dmac_top_eco,timed_endpoints,23182
dmac_top_eco,wire_length_um,265328
dmac_tile_lp,bench_conflict_deltas_per_kcycle,1833
dmac_tile_lp,bench_deltas_per_kcycle,1872
dmac_tile_lp,bench_peak_deltas_per_kcycle,2000
dmac_tile_lp,cell_area_um2,3216.48
dmac_tile_lp,core_area_um2,12893
dmac_tile_lp,die_area_um2,13395
dmac_tile_lp,excepted_endpoints,0
dmac_tile_lp,exceptions,4
dmac_tile_lp,hold_slack_ns,0.006889
dmac_tile_lp,period_ns,0.909
dmac_tile_lp,power_mw,32.4915
dmac_tile_lp,setup_slack_ns,0.041615
dmac_tile_lp,synth_cells,15418
dmac_tile_lp,timed_endpoints,18920
dmac_tile_lp,wire_length_um,177343
dmac_top_lp,bench_conflict_deltas_per_kcycle,1833
dmac_top_lp,bench_deltas_per_kcycle,1872
dmac_top_lp,bench_peak_deltas_per_kcycle,2000
dmac_top_lp,cell_area_um2,3324.8
dmac_top_lp,core_area_um2,82986
dmac_top_lp,die_area_um2,127577
dmac_top_lp,excepted_endpoints,1236
dmac_top_lp,exceptions,17
dmac_top_lp,hold_slack_ns,0.007989
dmac_top_lp,max_delays_ns,0.909
dmac_top_lp,period_ns,0.909
dmac_top_lp,power_mw,155.4
dmac_top_lp,setup_slack_ns,0.057117
dmac_top_lp,synth_cells,11445
dmac_top_lp,timed_endpoints,23333
dmac_top_lp,wire_length_um,259881
