name,figure,value
rtu,bench_bist_cycles,1283
rtu,bench_lane_visits_per_kcycle,250
rtu,bench_workload_end_ns,3457.9
rtu,bench_workload_start_ns,2345.9
rtu,cell_area_um2,15579.8
rtu,core_area_um2,41971.7
rtu,die_area_um2,42865.2
rtu,excepted_endpoints,7353
rtu,exceptions,25
rtu,hold_slack_ns,0.00499
rtu,max_delays_ns,13.111
rtu,period_ns,1.111
rtu,power_mw,83.6557
rtu,setup_slack_ns,0.047634
rtu,synth_cells,84746
rtu,timed_endpoints,182625
rtu,wire_length_um,879711
rtu4,bench_bist_cycles,1283
rtu4,bench_lane_visits_per_kcycle,250
rtu4,bench_workload_end_ns,3457.9
rtu4,bench_workload_start_ns,2345.9
rtu4,cell_area_um2,19954.6
rtu4,core_area_um2,54826.8
rtu4,die_area_um2,55847.3
rtu4,excepted_endpoints,8929
rtu4,exceptions,25
rtu4,hold_slack_ns,0.000337
rtu4,max_delays_ns,13.111
rtu4,period_ns,1.111
rtu4,power_mw,110.283
rtu4,setup_slack_ns,0.050214
rtu4,synth_cells,113352
rtu4,timed_endpoints,229227
rtu4,wire_length_um,1.12394e+06
