name,figure,value
pwc,bench_hit_latency_max,6
pwc,bench_imprecise_shootdowns,48
pwc,bench_lookup_shortfall,0
pwc,bench_shootdown_latency_max,5
pwc,bench_snoop_shortfall,0
pwc,cell_area_um2,10390.1
pwc,core_area_um2,45332.6
pwc,die_area_um2,47209.5
pwc,excepted_endpoints,14121
pwc,exceptions,15
pwc,hold_slack_ns,0.00694
pwc,max_delays_ns,1.176
pwc,period_ns,1.176
pwc,power_mw,78.0106
pwc,setup_slack_ns,0.00232
pwc,synth_cells,60784
pwc,timed_endpoints,66978
pwc,wire_length_um,1.09918e+06
