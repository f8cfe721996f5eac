name,figure,value
mauve_rmw,bench_cycles_per_tile,4
mauve_rmw,bench_latency_cycles,16
mauve_rmw,cell_area_um2,16767.7
mauve_rmw,core_area_um2,73726.8
mauve_rmw,die_area_um2,76116.6
mauve_rmw,excepted_endpoints,764
mauve_rmw,exceptions,8
mauve_rmw,hold_slack_ns,0.009424
mauve_rmw,max_delays_ns,10.909
mauve_rmw,period_ns,0.909
mauve_rmw,power_mw,154.555
mauve_rmw,setup_slack_ns,0.030125
mauve_rmw,synth_cells,85805
mauve_rmw,timed_endpoints,96970
mauve_rmw,wire_length_um,1.66389e+06
mauve_rmw_eco1,bench_cycles_per_tile,4
mauve_rmw_eco1,bench_latency_cycles,16
mauve_rmw_eco1,cell_area_um2,16396.9
mauve_rmw_eco1,core_area_um2,73726.8
mauve_rmw_eco1,die_area_um2,76116.6
mauve_rmw_eco1,excepted_endpoints,764
mauve_rmw_eco1,exceptions,8
mauve_rmw_eco1,hold_slack_ns,0.005971
mauve_rmw_eco1,max_delays_ns,10.909
mauve_rmw_eco1,period_ns,0.909
mauve_rmw_eco1,power_mw,153.962
mauve_rmw_eco1,setup_slack_ns,0.023306
mauve_rmw_eco1,synth_cells,83978
mauve_rmw_eco1,timed_endpoints,96532
mauve_rmw_eco1,wire_length_um,1.64955e+06
mauve_rmw_eco2,bench_cycles_per_tile,4
mauve_rmw_eco2,bench_latency_cycles,16
mauve_rmw_eco2,cell_area_um2,16605.2
mauve_rmw_eco2,core_area_um2,73726.8
mauve_rmw_eco2,die_area_um2,76116.6
mauve_rmw_eco2,excepted_endpoints,764
mauve_rmw_eco2,exceptions,8
mauve_rmw_eco2,hold_slack_ns,0.01017
mauve_rmw_eco2,max_delays_ns,10.909
mauve_rmw_eco2,period_ns,0.909
mauve_rmw_eco2,power_mw,154.545
mauve_rmw_eco2,setup_slack_ns,0.036901
mauve_rmw_eco2,synth_cells,83737
mauve_rmw_eco2,timed_endpoints,96714
mauve_rmw_eco2,wire_length_um,1.65931e+06
