name,figure,value
pse_tile,bench_k1_accept_pct,100
pse_tile,bench_latency_cycles,16
pse_tile,bench_spent_accept_pct,100
pse_tile,bench_token_rate_pct,100
pse_tile,bench_workload_end_ns,43315
pse_tile,bench_workload_start_ns,38944
pse_tile,cell_area_um2,3568.28
pse_tile,core_area_um2,5357.98
pse_tile,die_area_um2,5460.38
pse_tile,excepted_endpoints,0
pse_tile,exceptions,4
pse_tile,hold_slack_ns,0.00804
pse_tile,period_ns,0.943
pse_tile,power_mw,2.0781
pse_tile,setup_slack_ns,0.028718
pse_tile,synth_cells,19715
pse_tile,timed_endpoints,14600
pse_tile,wire_length_um,137456
pse_top,bench_k1_accept_pct,100
pse_top,bench_latency_cycles,16
pse_top,bench_spent_accept_pct,100
pse_top,bench_token_rate_pct,100
pse_top,bench_workload_end_ns,43315
pse_top,bench_workload_start_ns,38944
pse_top,cell_area_um2,3516.2
pse_top,core_area_um2,122444
pse_top,die_area_um2,124341
pse_top,excepted_endpoints,4844
pse_top,exceptions,22
pse_top,hold_slack_ns,0.005578
pse_top,max_delays_ns,5.636
pse_top,period_ns,0.943
pse_top,power_mw,37.0446
pse_top,setup_slack_ns,0.019927
pse_top,synth_cells,12988
pse_top,timed_endpoints,18576
pse_top,wire_length_um,555572
