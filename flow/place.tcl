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

# Port buffers
#
# Every input that switches must reach logic through a buffer. Inputs whose loads are all
# registers, buffers or inverters pass as they are. The control inputs that fan out into gates
# get a buffer just inside the core, kept out of the repairs' reach.
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1.0]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk csr_clk} || $net eq "NULL"} {
    continue
  }
  set gates 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(SDFH|DFF|DLL|BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  if {$gates == 0} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
  set name port_buffer_$port_buffers
  insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name $name -net_name port_net_$port_buffers \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
  incr port_buffers
}
puts "port buffers: $port_buffers"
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
