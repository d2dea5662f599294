source [file join [file dirname [info script]] setup.tcl]

read_db $results/5_route.odb
set ::clock_tree_built 1
read_timing_constraints
set_propagated_clock [all_clocks]
source $flow_dir/bank_hold.tcl
bank_hold_margin
layout_settings
set block [ord::get_db_block]

# Threshold voltage by slack
source $flow_dir/port_skew.tcl
source $flow_dir/vt_recover.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_route.spef
}
set vt_swapped [recover_vt 25.0 40.0 20.0 $::hold_margin]

# Fill and supplies
#
# Plain fillers only: decap cells placed after routing can break spacing to the wires above them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
drt::check_drc -output_file $results/6_final_drc.rpt
run_hook final

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage 6_final

# Extracted timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}

set summary [open $results/6_final_timing.txt w]
puts $summary "stage 6_final"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts $summary [format "%s_%s_wns_ps %.1f" $corner $check [expr {1e12 * [sta::worst_slack_scene $scene $side]}]]
    puts $summary [format "%s_%s_tns_ps %.1f" $corner $check [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    report_checks -path_delay $side -corner $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $results/6_final_${corner}_${check}.rpt
  }
}

# Placed cells, fill and taps aside, and the core
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
set core [$block getCoreArea]
puts $summary "placed_cells $cells"
puts $summary "vt_recovered_cells $vt_swapped"
set report [open $results/6_final_drc.rpt]
set drc_text [read $report]
close $report
set drc_markers [regexp -all -line {^\s*violation type} $drc_text]
if {$drc_markers == 0 && [string trim $drc_text] ne ""} {
  error "final: the rule check's report holds no marker that can be read"
}
puts $summary "drc_markers $drc_markers"
puts $summary [format "core_area_um2 %.1f" [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]]
close $summary

# Port-register spread at both corners, and the hold buffers by where they sit
source $flow_dir/port_skew.tcl
source $flow_dir/hold_buffers.tcl
set summary [open $results/6_final_skew.txt w]
foreach clock {clk csr_clk} {
  port_register_skew $clock 25.0 $summary
}
close $summary
set breakdown [open $results/6_final_hold_buffers.txt w]
hold_buffer_breakdown $breakdown
close $breakdown

report_clock_skew -digits 1 > $results/6_final_clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_final_limits.rpt
