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
# The L itself is drawn as an OVERLAP obstruction below.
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
set output [list "# acb abstract, written by 'make handoff' with flow/handoff_abstract.tcl. Regenerate it, do not edit it."]
foreach line $lines {
  if {[llength $output] == 1 && [string match "#*" $line]} {
    continue
  }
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
puts "handoff: $clipped obstructions clipped at the notch"

# Pin order
#
# The writer lists the pins in the database's order, which is another for a layout read back from
# DEF than for one built from the netlist. Every revision's abstract takes the signal pins by name
# and then the supply pins, so that a diff of two abstracts shows only what changed.
set pins [dict create]
set supplies {}
set first -1
set last -1
set pin ""
for {set index 0} {$index < [llength $output]} {incr index} {
  set line [lindex $output $index]
  if {$pin eq "" && [regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
    if {$first < 0} {
      set first $index
    } elseif {$index != $last + 1} {
      error "handoff: the abstract's pin $name does not follow the pin before it"
    }
    set pin $name
    set start $index
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set lines [lrange $output $start $index]
    dict set pins $pin $lines
    if {[lsearch -regexp $lines {^\s*USE\s+(POWER|GROUND)\s*;}] >= 0} {
      lappend supplies $pin
    }
    set last $index
    set pin ""
  }
}
if {$first < 0 || $pin ne ""} {
  error "handoff: the abstract's pins could not be read"
}
set signals [lsort [lmap name [dict keys $pins] {expr {$name in $supplies ? [continue] : $name}}]]
set ordered {}
foreach name [concat $signals [lsort $supplies]] {
  lappend ordered {*}[dict get $pins $name]
}
set output [concat [lrange $output 0 [expr {$first - 1}]] $ordered [lrange $output [expr {$last + 1}] end]]
puts "handoff: [llength $signals] signal and [llength $supplies] supply pins in order"

# Outline
#
# OpenROAD's detailed placer keeps cells off a block's OVERLAP shapes alone, where it has them, and
# off its whole box otherwise. The kit's technology LEF has its OVERLAP layer commented out, so the layer comes
# in a LEF of its own, which the top reads with read_lef -tech after the kit's, before this abstract.
set outline [join [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMin] \
  [$die xMax] $notch_bottom $notch_left $notch_bottom $notch_left [$die yMax] [$die xMin] [$die yMax]] {um $dbu}]]
set at [lsearch -regexp $output {^\s*OBS\s*$}]
if {$at < 0} {
  set at [lsearch -exact $output "END [$block getName]"]
  set output [linsert $output $at "  OBS" "  END"]
}
set output [linsert $output [expr {$at + 1}] "    LAYER OVERLAP ;" "      POLYGON $outline ;"]

set lef [open $::env(HANDOFF_LEF) w]
puts -nonewline $lef [join $output "\n"]
close $lef
puts "handoff: outline $outline"

# Placement keep-out for the top
#
# The router's detailed placer takes no notice of OVERLAP shapes and keeps cells off the whole box,
# so the top also gets a script that blocks the L's two legs and lets its placer see the block as a
# cover cell while it places. The block must be a block again before the power grid and routing.
set body [list [list [$die xMin] [$die yMin] [$die xMax] $notch_bottom] \
  [list [$die xMin] $notch_bottom $notch_left [$die yMax]]]
set script [open $::env(HANDOFF_KEEPOUT) w]
puts $script "# Placement keep-out of the acb block's L, written by 'make handoff' with flow/handoff_abstract.tcl."
puts $script "# The two rectangles are the L's legs in um from the block's origin, the notch lies outside them."
puts $script "set acb_legs {[lmap box $body {lmap dbu $box {um $dbu}}]}"
puts $script {
# Hard placement blockages over the legs of INSTANCE, which must be placed unrotated
proc acb_notch_open {instance_name} {
  set block [ord::get_db_block]
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    error "acb_notch_open: no instance $instance_name"
  }
  set orient [$instance getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "acb_notch_open: $instance_name is placed $orient, only R0, MX, MY and R180 are handled"
  }
  set box [$instance getBBox]
  foreach leg $::acb_legs {
    lassign [lmap value $leg {ord::microns_to_dbu $value}] left bottom right top
    if {$orient in {MY R180}} {
      lassign [list [expr {[$box xMax] - $right}] [expr {[$box xMax] - $left}]] left right
    } else {
      lassign [list [expr {[$box xMin] + $left}] [expr {[$box xMin] + $right}]] left right
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {[$box yMax] - $top}] [expr {[$box yMax] - $bottom}]] bottom top
    } else {
      lassign [list [expr {[$box yMin] + $bottom}] [expr {[$box yMin] + $top}]] bottom top
    }
    odb::dbBlockage_create $block $left $bottom $right $top
  }
  [$instance getMaster] setType COVER
}

proc acb_notch_close {instance_name} {
  [[[ord::get_db_block] findInst $instance_name] getMaster] setType BLOCK
}}
close $script

set layer [open $::env(HANDOFF_OVERLAP) w]
puts $layer "# OVERLAP layer for the abstract [file tail $::env(HANDOFF_LEF)], written by 'make handoff' with flow/handoff_abstract.tcl."
puts $layer "VERSION 5.8 ;"
puts $layer "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\nEND LIBRARY"
close $layer

write_verilog $::env(HANDOFF_NETLIST)
