name,figure,value
violet_host,bench_cycles,15226
violet_host,bench_dispatch_pct,100
violet_host,bench_feedthrough_cycles,2
violet_host,bench_release_to_fetch_cycles,10
violet_host,cell_area_um2,14089.2
violet_host,core_area_um2,42942.2
violet_host,die_area_um2,44789.8
violet_host,excepted_endpoints,224
violet_host,exceptions,10
violet_host,hold_slack_ns,0.006386
violet_host,max_delays_ns,1.111
violet_host,period_ns,1.111
violet_host,power_mw,115.288
violet_host,setup_slack_ns,0.030348
violet_host,synth_cells,80965
violet_host,timed_endpoints,88525
violet_host,wire_length_um,991972
