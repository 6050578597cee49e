name,figure,value
pse_tile,bench_k1_accept_pct,100
pse_tile,bench_latency_cycles,16
pse_tile,bench_spent_accept_pct,100
pse_tile,bench_token_rate_pct,100
pse_tile,bench_workload_end_ns,43315
pse_tile,bench_workload_start_ns,38944
pse_tile,cell_area_um2,5130.77
pse_tile,core_area_um2,7962.55
pse_tile,die_area_um2,8087.35
pse_tile,excepted_endpoints,0
pse_tile,exceptions,4
pse_tile,hold_slack_ns,0.008963
pse_tile,period_ns,0.943
pse_tile,power_mw,2.66065
pse_tile,setup_slack_ns,0.018495
pse_tile,synth_cells,37546
pse_tile,timed_endpoints,17328
pse_tile,wire_length_um,153533
pse_top,bench_k1_accept_pct,100
pse_top,bench_latency_cycles,16
pse_top,bench_spent_accept_pct,100
pse_top,bench_token_rate_pct,100
pse_top,bench_workload_end_ns,43315
pse_top,bench_workload_start_ns,38944
pse_top,cell_area_um2,3599.16
pse_top,core_area_um2,172890
pse_top,die_area_um2,175142
pse_top,excepted_endpoints,4844
pse_top,exceptions,22
pse_top,hold_slack_ns,0.004208
pse_top,max_delays_ns,5.636
pse_top,period_ns,0.943
pse_top,power_mw,46.6505
pse_top,setup_slack_ns,0.000959
pse_top,synth_cells,12988
pse_top,timed_endpoints,18576
pse_top,wire_length_um,588357
