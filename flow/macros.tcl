# Banks along the L
#
# Bank k holds lanes 2k and 2k+1. Counting along the L from the far end of the south leg,
# banks 0 to 3 stand in two columns of two under the notch and the rest fill the west leg
# four high, snaking row by row from the corner, so that every fold pair (2k, 2k+1) is
# side by side or stacked. Every bank faces west, with its slice of two lanes just west of
# it, so each column is a slice followed by its bank.

set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_rows_west 4
set south_banks 4

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)} [$inst getName] -> index
    dict set banks $index $inst
  }
}
set bank_count [dict size $banks]
set west_columns [expr {($bank_count - $south_banks + $bank_rows_west - 1) / $bank_rows_west}]

set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
# A channel between the west leg's last column and the notch holds the drain logic of the
# upper banks and keeps the notch's west-edge pins clear of them.
set drain_channel 16.2
set column_pitch [expr {($notch_x - $drain_channel - $core_left) / $west_columns}]

proc bank_rows_y {bottom top count} {
  set gap [expr {($top - $bottom - $count * $::bank_height) / max($count - 1, 1)}]
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    lappend places [expr {floor(($bottom + $i * ($::bank_height + $gap)) / $::row_height) * $::row_height}]
  }
  return $places
}

# Banks shorter than three M6 pitches get three crossings of each rail only at some heights, so
# with BANK_PITCH set they stack at that pitch, centred in the leg, with the first M6 strap
# BANK_FEED above each bank's bottom edge, or as near it as the leg allows. Between 0.5 and
# 5.9 um every bank has three crossings of both rails. The strap grid is power.tcl's (10.8 um
# from 2.7 um).
proc bank_rows_fed {bottom top count} {
  set pitch $::env(BANK_PITCH)
  set strap_pitch 10.8
  set first_strap [expr {$::core_bottom + 2.7}]
  set stack [expr {($count - 1) * $pitch + $::bank_height}]
  set centred [expr {($bottom + $top - $stack) / 2}]
  set steps [expr {round(($centred + $::env(BANK_FEED) - $first_strap) / $strap_pitch)}]
  set lowest [expr {$first_strap + $steps * $strap_pitch - $::env(BANK_FEED)}]
  set lowest [expr {min(max($lowest, $bottom), $top - $stack)}]
  set feed [expr {fmod($first_strap - $lowest + 10 * $strap_pitch, $strap_pitch)}]
  if {$lowest < $bottom || $feed < 0.5 || $feed > 5.9} {
    error "macros: a stack of $count banks at $pitch um between $bottom and $top has its first strap $feed um up"
  }
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    lappend places [expr {floor(($lowest + $i * $pitch) / $::row_height) * $::row_height}]
  }
  return $places
}
if {[info exists ::env(BANK_PITCH)] && $::env(BANK_PITCH) ne ""} {
  set row_places bank_rows_fed
} else {
  set row_places bank_rows_y
}
set west_y [$row_places $core_bottom $core_top $bank_rows_west]
set south_y [$row_places $core_bottom [expr {$notch_y - $margin}] 2]

# Banks flush against the core edge leave no short rows that would get no tap.
set bank_slot {}
for {set k 0} {$k < $bank_count} {incr k} {
  if {$k < $south_banks} {
    set column [expr {$k / 2}]
    set row [expr {($k % 4 == 0 || $k % 4 == 3) ? 0 : 1}]
    set right [expr {$core_right - $column * $column_pitch}]
    set y [lindex $south_y $row]
    set leg south
  } else {
    set i [expr {$k - $south_banks}]
    set row [expr {$i / $west_columns}]
    set step [expr {$i % $west_columns}]
    set column [expr {$row % 2 == 0 ? $west_columns - 1 - $step : $step}]
    set right [expr {$core_left + ($column + 1) * $column_pitch}]
    set y [lindex $west_y $row]
    set leg west
  }
  # The bank pins are 24 nm squares on M4. With an M5 track over the pin column the router
  # drops vias on them whose landing runs into the bank's supply bars, so each bank stands
  # between two M5 tracks and is reached on M4 from the west. Its y puts the pins on M4 tracks.
  set x [expr {floor(($right - $bank_width - 0.018) / 0.048) * 0.048 + 0.018}]
  set y [expr {ceil($y / 0.048) * 0.048}]
  set inst [dict get $banks $k]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  dict set bank_slot $k [dict create leg $leg column $column row $row x $x y $y inst $inst]
}

# Drain side of each bank
#
# The upper half of the west leg drains east into the notch's west edge, the lower half
# and the south leg drain north into its south edge.
foreach k [dict keys $bank_slot] {
  set slot [dict get $bank_slot $k]
  if {[dict get $slot leg] eq "west" && [dict get $slot row] >= $bank_rows_west / 2} {
    dict set bank_slot $k drain east
  } else {
    dict set bank_slot $k drain north
  }
}
