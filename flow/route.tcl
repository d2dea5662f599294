source [file join [file dirname [info script]] setup.tcl]

read_db $results/3_cts.odb
set ::clock_tree_built 1
read_timing_constraints
set_propagated_clock [all_clocks]
source $flow_dir/bank_hold.tcl
bank_hold_margin
layout_settings
set_global_routing_layer_adjustment M2-M7 0.25

# Setup target on extracted wires. Global routes keep 5 ps, since 12 ps there left 147 router
# violations (p40-28).
set ::routed_setup_margin 14
run_hook route

# Detailed routing, called again from its own wires while violations are left and the count falls.
# Where a call leaves as many as the one before, the router is stuck in its own wiring, and the
# next call gets the hook's options for a new start; a second stuck call ends it.
proc route_detailed {} {
  set left -1
  set stuck 0
  for {set call 0} {$call < 4} {incr call} {
    set options {}
    if {$stuck} {
      set options [run_hook route_retry_args $call]
    }
    detailed_route -output_drc $::results/5_route_drc.rpt -verbose 0 {*}$options
    set report [open $::results/5_route_drc.rpt]
    set count [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    puts "detailed route: call $call leaves $count violations"
    if {$count == 0} {
      return $count
    }
    if {$left >= 0 && $count >= $left} {
      if {$stuck} {
        return $count
      }
      set stuck 1
    }
    set left $count
  }
  return $left
}

# Global routes, then repair on their parasitics
global_route -congestion_report_file $results/4_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_hold -hold_margin $::hold_margin -setup_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $results/4_congestion_repair.rpt
check_placement -verbose
save_stage 4_global_route

source $flow_dir/port_skew.tcl
estimate_parasitics -global_routing
set summary [open $results/4_global_route_skew.txt w]
foreach clock {clk csr_clk} {
  port_register_skew $clock 25.0 $summary
}
close $summary

route_detailed

# Port registers against their mean, on extracted wires
#
# Registers far from the port-register mean move to a nearby clock net, and the moved pins are
# routed again. The timing repair on the routed wires comes after, and one more pass after it
# catches what the repair moved. Hold at the launch side comes last, since a moved clock pin
# changes the hold of the paths around it.
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/5_route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/5_route.spef
  }
}

proc port_register_pass {} {
  extract_for_timing
  if {[balance_port_registers clk 15.0 30.0] == 0} {
    return 0
  }
  global_route -start_incremental
  global_route -end_incremental
  route_detailed
  return 1
}

for {set pass 0} {$pass < 2 && [port_register_pass]} {incr pass} {}

run_hook routed

port_register_pass

# Long paths through hold buffers, then short paths that the repair left under the hold margin,
# padded at their launch side
source $flow_dir/hold_launch.tcl
extract_for_timing
global_route -start_incremental
set hold_removed [setup_path_hold_buffers 0.0]
global_route -end_incremental
if {$hold_removed} {
  route_detailed
  extract_for_timing
}
global_route -start_incremental
hold_launch_buffers $::hold_margin 40.0
# constraints that only the last hold repair reads (ROUTE_HOLD_SDC)
if {[info exists ::env(ROUTE_HOLD_SDC)] && $::env(ROUTE_HOLD_SDC) ne ""} {
  read_sdc $::env(ROUTE_HOLD_SDC)
}
# The port pass moves clock pins after the routed repair, and a scan link whose SI is the first pin
# after its launching flop has no launch side to pad: the ends left under the margin are padded.
repair_hold -hold_margin $::hold_margin -setup_margin 5
detailed_placement
global_route -end_incremental
route_detailed

# Inputs straight into registers
#
# Every input that switches must reach logic through a buffer. The port buffers of the placement
# leave out inputs whose loads are all registers, which then count on a hold buffer. Where the
# repairs left none (a scan input next to its first flop), a buffer goes in beside the port.
set core [[ord::get_db_block] getCoreArea]
set inset [ord::microns_to_dbu 1.0]
set input_buffers 0
global_route -start_incremental
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk csr_clk scan_en} || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name input_buffer \
    -net_name input_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts "input buffer: [$bterm getName]"
  incr input_buffers
}
# Outputs whose driver also feeds cells inside: this comes last, so that everything before stands
# as it would without it.
source $flow_dir/output_buffers.tcl
# A release built on another's layout adds its gates here (ROUTE_PATCH, flow/eco_gates.tcl).
set ::eco_gate_count 0
if {[info exists ::env(ROUTE_PATCH)] && $::env(ROUTE_PATCH) ne ""} {
  source $flow_dir/eco_gates.tcl
}
if {$input_buffers || $output_buffers || $::eco_gate_count} {
  global_connect
  detailed_placement
}
global_route -end_incremental
route_detailed

save_stage 5_route

extract_for_timing
set summary [open $results/5_route_skew.txt w]
foreach clock {clk csr_clk} {
  port_register_skew $clock 25.0 $summary
}
close $summary
