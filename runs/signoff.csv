name,figure,value
pwc,bench_groups_dropped_needlessly,0
pwc,bench_hit_latency_max,6
pwc,bench_imprecise_owed_groups_mean,0
pwc,bench_imprecise_shootdowns,0
pwc,bench_lookup_shortfall,0
pwc,bench_precise_mask_groups_mean,3.74
pwc,bench_shootdown_latency_max,5
pwc,bench_shootdowns,199
pwc,bench_snoop_shortfall,0
pwc,bench_tracker_walks,32
pwc,cell_area_um2,12054.3
pwc,core_area_um2,45332.6
pwc,die_area_um2,47209.5
pwc,excepted_endpoints,15714
pwc,exceptions,15
pwc,hold_slack_ns,0.009671
pwc,max_delays_ns,1.176
pwc,period_ns,1.176
pwc,power_mw,78.1094
pwc,setup_slack_ns,0.004191
pwc,synth_cells,73222
pwc,timed_endpoints,77029
pwc,wire_length_um,1.17355e+06
