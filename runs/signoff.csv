name,figure,value
nsh_classifier,bench_flits_per_cycle,4
nsh_classifier,bench_latency_cycles,18
nsh_classifier,bench_window_end_ns,1777.8
nsh_classifier,bench_window_start_ns,743.4
nsh_classifier,cell_area_um2,20552
nsh_classifier,core_area_um2,572712
nsh_classifier,die_area_um2,575268
nsh_classifier,excepted_endpoints,28
nsh_classifier,exceptions,6
nsh_classifier,hold_slack_ns,0.00343
nsh_classifier,max_delays_ns,1.4896
nsh_classifier,period_ns,0.6896
nsh_classifier,power_mw,1232.93
nsh_classifier,setup_slack_ns,0.001245
nsh_classifier,synth_cells,36908
nsh_classifier,timed_endpoints,95109
nsh_classifier,wire_length_um,3.52444e+06
nsh_pipe,bench_flits_per_cycle,4
nsh_pipe,bench_latency_cycles,18
nsh_pipe,bench_window_end_ns,1777.8
nsh_pipe,bench_window_start_ns,743.4
nsh_pipe,cell_area_um2,6577.62
nsh_pipe,core_area_um2,38704.1
nsh_pipe,die_area_um2,45007.9
nsh_pipe,excepted_endpoints,0
nsh_pipe,exceptions,2
nsh_pipe,hold_slack_ns,0.012422
nsh_pipe,period_ns,0.6896
nsh_pipe,power_mw,133.296
nsh_pipe,setup_slack_ns,0.027281
nsh_pipe,synth_cells,28424
nsh_pipe,timed_endpoints,37833
nsh_pipe,wire_length_um,441026
