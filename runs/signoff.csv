name,figure,value
oakham_encap,bench_egress_beats_per_kcycle,1000
oakham_encap,bench_latency_cycles,18
oakham_encap,bench_lookups_per_kcycle,500
oakham_encap,cell_area_um2,12700.8
oakham_encap,core_area_um2,47775.7
oakham_encap,die_area_um2,49735.3
oakham_encap,excepted_endpoints,8
oakham_encap,exceptions,7
oakham_encap,hold_slack_ns,0.004831
oakham_encap,max_delays_ns,0.98
oakham_encap,period_ns,0.98
oakham_encap,power_mw,131.965
oakham_encap,setup_slack_ns,0.07609
oakham_encap,synth_cells,64452
oakham_encap,timed_endpoints,65308
oakham_encap,wire_length_um,894183
oakham_encap_b0,bench_egress_beats_per_kcycle,1000
oakham_encap_b0,bench_latency_cycles,18
oakham_encap_b0,bench_lookups_per_kcycle,500
oakham_encap_b0,cell_area_um2,12700.8
oakham_encap_b0,core_area_um2,47775.7
oakham_encap_b0,die_area_um2,49735.3
oakham_encap_b0,excepted_endpoints,8
oakham_encap_b0,exceptions,7
oakham_encap_b0,hold_slack_ns,0.004831
oakham_encap_b0,max_delays_ns,1.923
oakham_encap_b0,period_ns,0.943
oakham_encap_b0,power_mw,135.55
oakham_encap_b0,setup_slack_ns,0.046467
oakham_encap_b0,synth_cells,64452
oakham_encap_b0,timed_endpoints,65308
oakham_encap_b0,wire_length_um,894183
