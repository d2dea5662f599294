# Bit-sliced lane registers
#
# Each lane's ingress, read-data, result and two forwarding registers stand in columns
# just west of its bank. Bit b of the read-data register sits in the row of the bank's
# rdata_out pin for that bit, and bit b of the other four in the row of its wdata_in pin,
# so the lane's bits run in the same order as its ingress pins. The registers are fixed
# here and global placement builds the lane logic around them.

# Register of each stage, by a pattern on the instance name that captures lane and bit
set slice_stages {
  ingress {^g_lane\[(\d+)\]\.u_lane\.ingress_q\[(\d+)\]}
  read    {^g_lane\[(\d+)\]\.u_lane\.read_q\[(\d+)\]}
  result  {^g_lane\[(\d+)\]\.u_lane\.result_q\[(\d+)\]}
  s6      {^g_lane\[(\d+)\]\.u_lane\.forward_s6_q\[(\d+)\]}
  s7      {^g_lane\[(\d+)\]\.u_lane\.forward_s7_q\[(\d+)\]}
}

# Column of each stage counted west from the bank, and the bank pin whose row it takes. A bank
# with denser pins faces more bits a row, and SLICE_COLUMNS then spreads the stages over both pin
# groups as "stage pin column ...".
set stage_column {read 0 result 0 s6 1 s7 2 ingress 3}
set stage_pin {read rdata_out result wdata_in s6 wdata_in s7 wdata_in ingress wdata_in}
if {[info exists ::env(SLICE_COLUMNS)] && $::env(SLICE_COLUMNS) ne ""} {
  set stage_column {}
  set stage_pin {}
  foreach {stage pin column} $::env(SLICE_COLUMNS) {
    dict set stage_pin $stage $pin
    dict set stage_column $stage $column
  }
}

proc pin_offset {name} {
  set box [[lindex [[$::bank_master findMTerm $name] getMPins] 0] getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach {stage pattern} $slice_stages {
    if {[regexp $pattern $name -> lane bit]} {
      lappend registers [list $stage $lane $bit $inst]
    }
  }
}
set expected [expr {[dict size $slice_stages] * 2 * $bank_count * $bits_per_lane}]
if {[llength $registers] != $expected} {
  error "slices: [llength $registers] datapath registers match, $expected expected"
}

# Sites already taken in each row: taps, end caps and the registers placed so far
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc free_x {y x width} {
  set moved 1
  while {$moved} {
    set moved 0
    if {[dict exists $::taken $y]} {
      foreach span [dict get $::taken $y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set x [expr {[lindex $span 0] - $width}]
          set moved 1
        }
      }
    }
  }
  return $x
}

# The columns share the slice with the lane logic that global placement puts between them.
set slice_width [expr {$column_pitch - $bank_width - 1.08}]
set register_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]
set pin_pitch [expr {abs([pin_offset rdata_out\[1\]] - [pin_offset rdata_out\[0\]])}]
set row_bits [expr {int(ceil($row_height / $pin_pitch))}]
set row_width [expr {$row_bits * [ord::dbu_to_microns $register_width]}]
set columns 0
foreach pin [lsort -unique [dict values $stage_pin]] {
  set stages [dict keys [dict filter $stage_pin value $pin]]
  set count [llength [lsort -unique [lmap stage $stages {dict get $stage_column $stage}]]]
  set columns [expr {max($columns, $count)}]
}
set column_step [expr {min(2 * $row_width, ($slice_width - 1.08) / $columns)}]
set column_step [expr {floor($column_step / $site_width) * $site_width}]
if {$column_step < $row_width} {
  error "slices: a slice of [format %.1f $slice_width] um has no room for $columns columns of $row_bits registers a row"
}

set report [open $results/slices.sites w]
puts $report "# instance stage lane bit x_um y_um"
set site_dbu [ord::microns_to_dbu $site_width]
set row_dbu [ord::microns_to_dbu $row_height]
set core_bottom_dbu [ord::microns_to_dbu $core_bottom]
foreach entry [lsort -index 2 -integer [lsort -index 1 -integer $registers]] {
  lassign $entry stage lane bit inst
  set slot [dict get $bank_slot [expr {$lane / 2}]]
  set pin "[dict get $stage_pin $stage]\[[expr {$bits_per_lane * ($lane % 2) + $bit}]\]"
  set pin_y [ord::microns_to_dbu [expr {[dict get $slot y] + [pin_offset $pin]}]]
  set y [expr {$core_bottom_dbu + (($pin_y - $core_bottom_dbu) / $row_dbu) * $row_dbu}]
  set right [ord::microns_to_dbu [expr {[dict get $slot x] - 1.08 - 0.108 - [dict get $stage_column $stage] * $column_step}]]
  set width [[$inst getMaster] getWidth]
  set x [expr {(($right - $width) / $site_dbu) * $site_dbu}]
  set x [free_x $y $x $width]
  set x [expr {($x / $site_dbu) * $site_dbu}]
  set x [free_x $y $x $width]
  set row_orient ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
      set row_orient [$row getOrient]
      break
    }
  }
  if {$row_orient eq ""} {
    error "slices: no row under [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  $inst setOrient $row_orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  # Sizing would overlap the fixed neighbours, so the registers keep their cells.
  $inst setDoNotTouch 1
  dict lappend taken $y [list $x [expr {$x + $width}]]
  puts $report [format "%s %s %d %d %.3f %.3f" [$inst getName] $stage $lane $bit \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $report

puts "slices: [llength $registers] registers fixed"
