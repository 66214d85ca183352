name,figure,value
ifu,bench_cache_ep_per_cycle,0.997
ifu,bench_loop_ep_per_cycle,1
ifu,bench_redirect_cycles,4
ifu,cell_area_um2,8761.88
ifu,core_area_um2,25519.7
ifu,die_area_um2,26233.5
ifu,excepted_endpoints,5638
ifu,exceptions,8
ifu,hold_slack_ns,0.005028
ifu,max_delays_ns,11.111
ifu,period_ns,1.111
ifu,power_mw,79.8059
ifu,setup_slack_ns,-0.012341
ifu,synth_cells,51073
ifu,timed_endpoints,38390
ifu,wire_length_um,691696
