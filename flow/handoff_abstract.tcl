# Abstract, netlist and parasitics for the NPU top

set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]

# Notch
#
# The die is the L's bounding box, and the floorplan fills the notch with one placement blockage
# and an obstruction on every routing layer. They are removed in this session only, so the
# abstract has no obstruction and no pin in the notch and the top can place the vector unit there.
# The ASAP7 technology LEF defines no OVERLAP layer, so the L is not drawn as an OVERLAP shape.
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
if {$notch eq ""} {
  error "handoff: no notch blockage at the die's northeast corner"
}
lassign $notch notch_left notch_bottom notch_right notch_top

set pin_clearance [ord::microns_to_dbu 0.2]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= $notch_left && [$box xMin] <= $notch_left + $pin_clearance &&
      [$box yMin] >= $notch_bottom && [$box yMin] <= $notch_bottom + $pin_clearance &&
      [$box xMax] == $notch_right && [$box yMax] == $notch_top} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "handoff: notch from ([ord::dbu_to_microns $notch_left], [ord::dbu_to_microns $notch_bottom]),\
  $removed layer obstructions taken out"

write_abstract_lef $::env(HANDOFF_LEF)

# The abstract grows shapes to merge them, and at the notch's inner corner that reaches about
# 0.1 um into the notch. Obstructions are clipped back to the L. A pin in the notch is an error.
set lef [open $::env(HANDOFF_LEF)]
set lines [split [read $lef] "\n"]
close $lef
proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}
set in_obstructions 0
set clipped 0
set output {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  }
  if {![regexp {^(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> head x1 y1 x2 y2]} {
    lappend output $line
    continue
  }
  lassign [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}] left bottom right top
  if {$right <= $notch_left || $top <= $notch_bottom} {
    lappend output $line
    continue
  }
  if {!$in_obstructions} {
    error "handoff: a pin shape of the abstract lies in the notch: [string trim $line]"
  }
  if {$left < $notch_left} {
    lappend output "$head[um $left] [um $bottom] [um $notch_left] [um $top] ;"
  }
  if {$bottom < $notch_bottom} {
    lappend output "$head[um [expr {max($left, $notch_left)}]] [um $bottom] [um $right] [um $notch_bottom] ;"
  }
  incr clipped
}
set lef [open $::env(HANDOFF_LEF) w]
puts -nonewline $lef [join $output "\n"]
close $lef
puts "handoff: $clipped obstructions clipped at the notch"

write_verilog $::env(HANDOFF_NETLIST)

# parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
