# Ports by edge
#
# Ingress comes from the reduction network on the west, the drain leaves into the vector
# unit in the notch, and control, clocks and scan come from the south.

set pin_depth 0.5
set vertical_layer $vertical_pin_layer
set horizontal_layer $horizontal_pin_layer
set track_offset 0.012
set track_pitch 0.048

set bits_per_lane 32
set psum_control {}
set psum_lanes {}
set drain_control {}
set drain_lanes {}
set south_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^psum_data\[(\d+)\]$} $name -> index]} {
    lappend psum_lanes [list $index $name]
  } elseif {[string match psum_* $name]} {
    lappend psum_control $name
  } elseif {[regexp {^drain_data\[(\d+)\]$} $name -> index]} {
    lappend drain_lanes [list $index $name]
  } elseif {[string match drain_* $name]} {
    lappend drain_control $name
  } else {
    lappend south_ports $name
  }
}
set psum_lanes [lsort -integer -index 0 $psum_lanes]
set drain_lanes [lsort -integer -index 0 $drain_lanes]

# Pins spread evenly between two points of one edge, on the layer's tracks.
proc place_edge {names layer fixed from to} {
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set i 0
  foreach name $names {
    set along [expr {$from + ($i + 0.5) * $step}]
    set along [expr {$::track_offset + round(($along - $::track_offset) / $::track_pitch) * $::track_pitch}]
    if {$layer eq $::horizontal_layer} {
      place_pin -pin_name $name -layer $layer -location [list $fixed $along] -pin_size [list $::pin_depth 0.024]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along $fixed] -pin_size [list 0.024 $::pin_depth]
    }
    incr i
  }
}

# West edge, full height: beat tags at the bottom next to the control, then the lanes in
# order along the L, bit 0 lowest.
set west_names [lsort -dictionary $psum_control]
foreach entry $psum_lanes {
  lappend west_names [lindex $entry 1]
}
place_edge $west_names $horizontal_layer [expr {$pin_depth / 2}] $core_bottom $core_top

# Notch edges: each drain lane leaves on the edge that its bank faces.
set east_drain {}
set north_drain {}
foreach entry $drain_lanes {
  set lane [expr {[lindex $entry 0] / $bits_per_lane}]
  if {[dict get $bank_slot [expr {$lane / 2}] drain] eq "east"} {
    lappend east_drain [lindex $entry 1]
  } else {
    lappend north_drain [lindex $entry 1]
  }
}
place_edge $east_drain $horizontal_layer [expr {$notch_x - $pin_depth / 2}] \
  [expr {$notch_y + $margin}] $core_top

# Along the notch's south edge the L runs from the corner eastward, so lanes count down;
# the handshake and tags sit at the inner corner.
set corner_names [lsort -dictionary $drain_control]
place_edge [concat $corner_names [lreverse $north_drain]] $vertical_layer \
  [expr {$notch_y - $pin_depth / 2}] [expr {$notch_x + $margin}] $core_right

# South edge, centred under the inner corner where the control units sit
set south_pitch 0.576
set south_names [lsort -dictionary $south_ports]
set south_span [expr {[llength $south_names] * $south_pitch}]
set south_from [expr {max($core_left, $notch_x - $south_span / 2)}]
place_edge $south_names $vertical_layer [expr {$pin_depth / 2}] $south_from [expr {$south_from + $south_span}]
