# Metal-only ECO: the spliced layout as the final database, with the checks and extracted timing
# of the final stage

source [file join [file dirname [info script]] setup.tcl]

read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_timing_constraints
set_propagated_clock [all_clocks]
layout_settings

check_placement -verbose
drt::check_drc -output_file $results/6_final_drc.rpt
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

# The new gates' paths at both corners
set cells [open $results/eco_cells.txt]
close [open $results/6_final_eco_paths.rpt w]
foreach line [split [string trim [read $cells]] \n] {
  lassign [split $line \t] name output
  foreach corner {slow fast} {
    foreach side {max min} {
      report_checks -through [get_pins $name/Y] -path_delay $side -corner $corner \
        -fields {slew cap fanout} -digits 1 >> $results/6_final_eco_paths.rpt
    }
  }
}
close $cells

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
set core [$block getCoreArea]
puts $summary "placed_cells $cells"
set report [open $results/6_final_drc.rpt]
set drc_text [read $report]
close $report
set drc_markers [regexp -all -line {^\s*violation type} $drc_text]
if {$drc_markers == 0 && [string trim $drc_text] ne ""} {
  error "eco: the rule check's report holds no marker that can be read"
}
puts $summary "drc_markers $drc_markers"
puts $summary [format "core_area_um2 %.1f" [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]]
close $summary

# Port-register spread and the clocks, as for the final stage
source $flow_dir/port_skew.tcl
set summary [open $results/6_final_skew.txt w]
foreach clock {clk csr_clk} {
  port_register_skew $clock 25.0 $summary
}
close $summary
report_clock_skew -digits 1 > $results/6_final_clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_final_limits.rpt
