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

# Spare cells, after the stitch so that they stay off the chains
source $flow_dir/spares.tcl
add_spare_cells {5 5} {5 3}

# Port buffers
#
# Every input but the clocks drives one cell, its own buffer, placed at its pin, so that the driver
# outside sees one pin and a short wire. The control inputs that fan out into gates get a BUFx12f
# kept out of the repairs' reach, as the reset gates behind it must stay where synthesis put them.
# Data inputs get a BUFx2, or a BUFx4 ahead of a long wire, that the repairs may size and repeat
# behind; the wire from the pin to it is kept from them, so the buffer stays the pin's only load.
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1.0]
set port_buffers 0
set data_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk csr_clk} || $net eq "NULL"} {
    continue
  }
  # inputs that nothing reads stay bare
  if {![llength [$net getITerms]]} {
    continue
  }
  set gates 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(SDFH|DFF|DLL|BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if {$gates} {
    set name port_buffer_$port_buffers
    insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name $name -net_name port_net_$port_buffers \
      -location $location
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
    incr port_buffers
  } else {
    # a BUFx4 where the farthest load lies over 60 um from the pin, from the first placement
    set reach 0
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getBBox]
      set reach [expr {max($reach, abs([$load xCenter] - $x) + abs([$load yCenter] - $y))}]
    }
    set cell [expr {[ord::dbu_to_microns $reach] > 60.0 ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name data_port_buffer_$data_buffers \
      -net_name data_port_net_$data_buffers -location $location
    incr data_buffers
  }
  $net setDoNotTouch 1
}
puts "port buffers: $port_buffers on control inputs, $data_buffers on data inputs"
detailed_placement
save_stage 2_2_scan

# Repair
# Slews are held 10% under the kit's limits, since sign-off's extraction reads the long wires
# behind the west port buffers a few ps slower than the router does.
estimate_parasitics -placement
repair_design -slew_margin 10
repair_timing -setup
detailed_placement
check_placement -verbose
save_stage 2_3_place

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/place_timing.rpt
report_tns > $results/place_summary.rpt
report_wns >> $results/place_summary.rpt
report_design_area >> $results/place_summary.rpt
