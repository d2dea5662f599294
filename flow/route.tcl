source [file join [file dirname [info script]] setup.tcl]

read_db $results/3_cts.odb
set ::clock_tree_built 1
read_timing_constraints
set_propagated_clock [all_clocks]
layout_settings
set_global_routing_layer_adjustment M2-M7 0.25
run_hook route

# Global routes, then repair on their parasitics
global_route -congestion_report_file $results/4_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 3
detailed_placement
global_route -end_incremental -congestion_report_file $results/4_congestion_repair.rpt
check_placement -verbose
save_stage 4_global_route

detailed_route -output_drc $results/5_route_drc.rpt -verbose 0
run_hook routed
save_stage 5_route
