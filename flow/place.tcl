source [file join [file dirname [info script]] setup.tcl]

read_db $results/1_floorplan.odb
read_timing_constraints
set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
layout_settings
run_hook place

# First placement, for the scan order
global_placement -timing_driven -density $::env(PLACE_DENSITY)
save_stage 2_1_global

source $flow_dir/scan_stitch.tcl
detailed_placement
save_stage 2_2_scan

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
save_stage 2_3_place

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/place_timing.rpt
report_tns > $results/place_summary.rpt
report_wns >> $results/place_summary.rpt
report_design_area >> $results/place_summary.rpt
