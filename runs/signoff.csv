name,figure,value
pwc,bench_hit_latency_max,6
pwc,bench_imprecise_shootdowns,48
pwc,bench_lookup_shortfall,0
pwc,bench_shootdown_latency_max,5
pwc,bench_snoop_shortfall,0
pwc,cell_area_um2,10041.4
pwc,core_area_um2,45332.6
pwc,die_area_um2,47209.5
pwc,excepted_endpoints,14020
pwc,exceptions,15
pwc,hold_slack_ns,0.008888
pwc,max_delays_ns,1.176
pwc,period_ns,1.176
pwc,power_mw,75.4979
pwc,setup_slack_ns,0.025483
pwc,synth_cells,60784
pwc,timed_endpoints,66675
pwc,wire_length_um,1.05468e+06
