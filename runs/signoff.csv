name,figure,value
jmm_tile,bench_cycles,2448
jmm_tile,bench_macs_per_cycle,16
jmm_tile,cell_area_um2,2526.41
jmm_tile,core_area_um2,3786.72
jmm_tile,die_area_um2,3921.03
jmm_tile,excepted_endpoints,0
jmm_tile,exceptions,4
jmm_tile,hold_slack_ns,0.006544
jmm_tile,period_ns,1
jmm_tile,power_mw,12.5694
jmm_tile,setup_slack_ns,0.007863
jmm_tile,synth_cells,17162
jmm_tile,timed_endpoints,9420
jmm_tile,wire_length_um,63940.7
jmm_top,bench_cycles,2448
jmm_top,bench_macs_per_cycle,256
jmm_top,cell_area_um2,7131.87
jmm_top,core_area_um2,97908
jmm_top,die_area_um2,100583
jmm_top,excepted_endpoints,8552
jmm_top,exceptions,12
jmm_top,hold_slack_ns,0.009045
jmm_top,max_delays_ns,1
jmm_top,period_ns,1
jmm_top,power_mw,300.555
jmm_top,setup_slack_ns,0.016523
jmm_top,synth_cells,28493
jmm_top,timed_endpoints,39929
jmm_top,wire_length_um,822190
