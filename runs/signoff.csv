name,figure,value
ifu,bench_cache_ep_per_cycle,0.997
ifu,bench_loop_ep_per_cycle,1
ifu,bench_redirect_cycles,4
ifu,cell_area_um2,8330.18
ifu,core_area_um2,25519.7
ifu,die_area_um2,26233.5
ifu,excepted_endpoints,5626
ifu,exceptions,8
ifu,hold_slack_ns,0.006155
ifu,max_delays_ns,11.111
ifu,period_ns,1.111
ifu,power_mw,78.8735
ifu,setup_slack_ns,0.00915
ifu,synth_cells,48453
ifu,timed_endpoints,37630
ifu,wire_length_um,666330
