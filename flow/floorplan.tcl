source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design acb
read_timing_constraints

# Cell area as it will be after the scan swap
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set bank_master $master
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[ord::dbu_to_microns [$scan_master getWidth]] * $row_height}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Outline of the L
#
# OpenROAD's die is a rectangle, so the die is the L's bounding box and the notch at its
# northeast corner is cut out below. Sign-off's core area and utilisation therefore count
# the whole box, about four thirds of the L, while check_floorplan.py counts the L. The
# LEF written for the NPU top describes the box as well, so the hand-off must add an
# OVERLAP shape of the L to it, or the top cannot place the vector unit in the notch.
set utilization 0.62
set aspect [expr {245.0 / 142.0}]
set notch_share 0.5
set margin 1.08
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set bank_gap_least 1.35
set tap_distance 20.0
set tap_area [expr {0.108 * $row_height}]

# The west leg stacks four banks, the south leg two under the notch.
set least_height [expr {max(4 * $bank_height + 3 * $bank_gap_least + 2 * $margin,
                            (2 * $bank_height + $bank_gap_least + 2 * $margin) / (1.0 - $notch_share))}]

set tap_estimate 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set l_area [expr {($cell_area + $macro_area + $tap_estimate) / $utilization}]
  set box_area [expr {$l_area / (1.0 - $notch_share * $notch_share)}]
  set height [expr {max(sqrt($box_area / $aspect), $least_height)}]
  set width [expr {$box_area / $height}]
  set rows [expr {$height / $row_height}]
  set tap_estimate [expr {$rows * (($width * (1.0 - $notch_share / 2)) / $tap_distance + 2) * $tap_area}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set die_width [snap $width 1.08]
set die_height [snap $height 1.08]
set notch_x [snap [expr {$die_width * (1.0 - $notch_share)}] 1.08]
set notch_y [snap [expr {$die_height * (1.0 - $notch_share)}] 1.08]

# A drop-in grade keeps the outline of the release it replaces, whatever its netlist's area. The
# given sizes are snapped as the derived ones are, so the pins land on the same tracks: a pin
# halfway between two tracks goes to the one that the rounding of the last bit picks.
if {[info exists ::env(FLOORPLAN_OUTLINE)] && $::env(FLOORPLAN_OUTLINE) ne ""} {
  lassign $::env(FLOORPLAN_OUTLINE) die_width die_height notch_x notch_y
  set die_width [snap $die_width 1.08]
  set die_height [snap $die_height 1.08]
  set notch_x [snap $notch_x 1.08]
  set notch_y [snap $notch_y 1.08]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
run_hook floorplan

# Notch
#
# Rows are cut back to the core margin from the notch's two inner edges, as at the die
# edge. A hard placement blockage and routing obstructions on every layer keep cells,
# signal wires and the supply grid out of it. On the drain pins' own layers the obstructions
# stand 0.2 um off the edge that holds the pins, so that the pins keep their spacing to them.
set row_limit_x [ord::microns_to_dbu [expr {$notch_x - $margin}]]
set row_limit_y [ord::microns_to_dbu [expr {$notch_y - $margin}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_limit_y} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set step [$site getWidth]
  set sites [expr {($row_limit_x - [lindex $origin 0]) / $step}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $step
}

set notch_box [list [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] \
                    [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]]
set notch_blockage [odb::dbBlockage_create $block {*}$notch_box]
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_clearance [ord::microns_to_dbu 0.2]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set west_gap [expr {[$layer getName] eq $horizontal_pin_layer ? $pin_clearance : 0}]
  set south_gap [expr {[$layer getName] eq $vertical_pin_layer ? $pin_clearance : 0}]
  odb::dbObstruction_create $block $layer \
    [expr {[lindex $notch_box 0] + $west_gap}] [expr {[lindex $notch_box 1] + $south_gap}] \
    [lindex $notch_box 2] [lindex $notch_box 3]
}

set outline [open $results/outline.txt w]
puts $outline "die $die_width $die_height"
puts $outline "notch $notch_x $notch_y $die_width $die_height"
puts $outline "cell_area [format %.1f $cell_area]"
puts $outline "macro_area [format %.1f $macro_area]"
puts $outline "l_area [format %.1f [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]]"
close $outline
puts "outline: die $die_width x $die_height um, notch from ($notch_x, $notch_y), cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"

source $flow_dir/scan_swap.tcl
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/power.tcl
source $flow_dir/slices.tcl

save_stage 1_floorplan
