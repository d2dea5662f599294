name,figure,value
acb,bench_cycles,3485
acb,bench_done_latency_cycles,7
acb,bench_lane_rate,1
acb,bench_latency_cycles,8
acb,cell_area_um2,12371.2
acb,core_area_um2,35990.4
acb,die_area_um2,36846.6
acb,excepted_endpoints,0
acb,exceptions,2
acb,hold_slack_ns,0.005504
acb,period_ns,0.666667
acb,power_mw,110.291
acb,setup_slack_ns,0.019802
acb,synth_cells,58085
acb,timed_endpoints,89502
acb,wire_length_um,729400
acb_1650,bench_cycles,3485
acb_1650,bench_done_latency_cycles,7
acb_1650,bench_lane_rate,1
acb_1650,bench_latency_cycles,8
acb_1650,cell_area_um2,12624.8
acb_1650,core_area_um2,35990.4
acb_1650,die_area_um2,36846.6
acb_1650,excepted_endpoints,268
acb_1650,exceptions,4
acb_1650,hold_slack_ns,0.00612
acb_1650,multicycles,3
acb_1650,period_ns,0.606061
acb_1650,power_mw,124.552
acb_1650,setup_slack_ns,0.010743
acb_1650,synth_cells,59408
acb_1650,timed_endpoints,89802
acb_1650,wire_length_um,742686
acb_eco1,bench_cycles,3485
acb_eco1,bench_done_latency_cycles,7
acb_eco1,bench_lane_rate,1
acb_eco1,bench_latency_cycles,8
acb_eco1,cell_area_um2,12374.6
acb_eco1,core_area_um2,35990.4
acb_eco1,die_area_um2,36846.6
acb_eco1,excepted_endpoints,0
acb_eco1,exceptions,2
acb_eco1,hold_slack_ns,0.005482
acb_eco1,period_ns,0.666667
acb_eco1,power_mw,110.292
acb_eco1,setup_slack_ns,0.019802
acb_eco1,synth_cells,58163
acb_eco1,timed_endpoints,89502
acb_eco1,wire_length_um,729616
acb_r64,bench_cycles,3485
acb_r64,bench_done_latency_cycles,7
acb_r64,bench_lane_rate,1
acb_r64,bench_latency_cycles,8
acb_r64,cell_area_um2,12270.5
acb_r64,core_area_um2,33854.8
acb_r64,die_area_um2,34685.2
acb_r64,excepted_endpoints,0
acb_r64,exceptions,2
acb_r64,hold_slack_ns,0.004465
acb_r64,period_ns,0.666667
acb_r64,power_mw,110.15
acb_r64,setup_slack_ns,0.023404
acb_r64,synth_cells,57929
acb_r64,timed_endpoints,89066
acb_r64,wire_length_um,701463
