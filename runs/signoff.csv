name,figure,value
xte_tile,bench_estimate_latency_cycles,457
xte_tile,bench_sample_latency_cycles,11
xte_tile,cell_area_um2,3504.51
xte_tile,core_area_um2,5632.53
xte_tile,die_area_um2,5805.62
xte_tile,excepted_endpoints,0
xte_tile,exceptions,2
xte_tile,hold_slack_ns,0.01076
xte_tile,period_ns,0.8888
xte_tile,power_mw,15.8777
xte_tile,setup_slack_ns,0.004984
xte_tile,synth_cells,24680
xte_tile,timed_endpoints,7986
xte_tile,wire_length_um,134281
xte_top,bench_estimate_latency_cycles,457
xte_top,bench_sample_latency_cycles,11
xte_top,cell_area_um2,6079.5
xte_top,core_area_um2,100725
xte_top,die_area_um2,101478
xte_top,excepted_endpoints,492
xte_top,exceptions,14
xte_top,hold_slack_ns,0.00206
xte_top,max_delays_ns,17.5832
xte_top,period_ns,0.8888
xte_top,power_mw,178.573
xte_top,setup_slack_ns,0.00505
xte_top,synth_cells,31481
xte_top,timed_endpoints,32910
xte_top,wire_length_um,505686
