name,figure,value
acb,bench_cycles,3485
acb,bench_done_latency_cycles,7
acb,bench_lane_rate,1
acb,bench_latency_cycles,8
acb,cell_area_um2,12311.3
acb,core_area_um2,35990.4
acb,die_area_um2,36846.6
acb,excepted_endpoints,0
acb,exceptions,2
acb,hold_slack_ns,0.005943
acb,period_ns,0.666667
acb,power_mw,110.317
acb,setup_slack_ns,0.01837
acb,synth_cells,58190
acb,timed_endpoints,89502
acb,wire_length_um,735453
