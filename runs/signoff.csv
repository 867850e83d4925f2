name,figure,value
blackfish_tf,bench_cycles,13736
blackfish_tf,bench_cycles_per_candidate,116.8
blackfish_tf,bench_idle_end_ns,98103.4
blackfish_tf,bench_idle_start_ns,83819.4
blackfish_tf,bench_load_end_ns,63767.3
blackfish_tf,bench_load_start_ns,23743.6
blackfish_tf,bench_top_overhead_cycles,11
blackfish_tf,cell_area_um2,314788
blackfish_tf,core_area_um2,1.11654e+07
blackfish_tf,die_area_um2,1.12238e+07
blackfish_tf,excepted_endpoints,1432
blackfish_tf,exceptions,6
blackfish_tf,hold_slack_ns,0.099706
blackfish_tf,max_delays_ns,23.571
blackfish_tf,period_ns,7.142
blackfish_tf,power_mw,457.291
blackfish_tf,setup_slack_ns,0.214729
blackfish_tf,synth_cells,9149
blackfish_tf,timed_endpoints,11379
blackfish_tf,wire_length_um,2.42677e+06
fit_engine,bench_cycles,13736
fit_engine,bench_cycles_per_candidate,116.8
fit_engine,bench_idle_end_ns,98103.4
fit_engine,bench_idle_start_ns,83819.4
fit_engine,bench_load_end_ns,63767.3
fit_engine,bench_load_start_ns,23743.6
fit_engine,bench_top_overhead_cycles,11
fit_engine,cell_area_um2,1.23886e+06
fit_engine,core_area_um2,2.26137e+06
fit_engine,die_area_um2,2.28702e+06
fit_engine,excepted_endpoints,0
fit_engine,exceptions,4
fit_engine,hold_slack_ns,0.075831
fit_engine,period_ns,7.142
fit_engine,power_mw,107.43
fit_engine,setup_slack_ns,-0.09127
fit_engine,synth_cells,80359
fit_engine,timed_endpoints,32658
fit_engine,wire_length_um,5.58868e+06
