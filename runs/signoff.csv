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
dmac_tile,power_mw,113.05
dmac_tile,setup_slack_ns,0.033723
dmac_tile,synth_cells,15973
dmac_tile,timed_endpoints,18770
dmac_tile,wire_length_um,177589
