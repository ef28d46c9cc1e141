name,figure,value
oakham_encap,bench_egress_beats_per_kcycle,1000
oakham_encap,bench_latency_cycles,18
oakham_encap,bench_lookups_per_kcycle,500
oakham_encap,cell_area_um2,13091.9
oakham_encap,core_area_um2,39780.8
oakham_encap,die_area_um2,41570.5
oakham_encap,excepted_endpoints,8
oakham_encap,exceptions,7
oakham_encap,hold_slack_ns,-0.003737
oakham_encap,max_delays_ns,0.98
oakham_encap,period_ns,0.98
oakham_encap,power_mw,120.413
oakham_encap,setup_slack_ns,0.05963
oakham_encap,synth_cells,70661
oakham_encap,timed_endpoints,59902
oakham_encap,wire_length_um,799845
