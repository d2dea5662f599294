# Spare cells for metal-only fixes

# Groups of spare cells on a grid of columns x rows in each leg of the L, each group tied to its
# own TIELO cell. The kit has no 2-input mux, so AO22x1 serves as one, with one of the group's
# inverters giving the inverted select.
proc add_spare_cells {west_grid south_grid} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set kinds {
    flop  SDFHx1_ASAP7_75t_R  2
    inv   INVx1_ASAP7_75t_R   3
    nand2 NAND2x1_ASAP7_75t_R 3
    nor2  NOR2x1_ASAP7_75t_R  3
    aoi21 AOI21x1_ASAP7_75t_R 2
    aoi22 AOI22x1_ASAP7_75t_R 2
    ao22  AO22x1_ASAP7_75t_R  2
  }
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set clock [$block findNet clk]
  if {$clock eq "NULL"} {
    error "spares: no net clk"
  }

  # Outline of the L
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    error "spares: no placement blockage at the die's northeast corner"
  }
  set core_left [ord::dbu_to_microns [$core xMin]]
  set core_bottom [ord::dbu_to_microns [$core yMin]]
  set core_right [ord::dbu_to_microns [$core xMax]]
  set core_top [ord::dbu_to_microns [$core yMax]]
  set margin [expr {$core_left - [ord::dbu_to_microns [$die xMin]]}]
  set notch_x [ord::dbu_to_microns [$notch xMin]]
  set notch_y [ord::dbu_to_microns [$notch yMin]]
  set legs [list \
    west [list $core_left $core_bottom [expr {$notch_x - $margin}] $core_top] $west_grid \
    south [list $notch_x $core_bottom $core_right [expr {$notch_y - $margin}]] $south_grid]

  # Every edge of the L holds pins, so groups stand 5 um inside it, and 2.16 um clear of each
  # bank, twice the bank halo.
  set edge_clearance 5.0
  set macro_clearance 2.16
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                           [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }

  # Shape of a group
  #
  # The cells are laid left to right in rows of up to 3.5 um, two sites apart, and detailed
  # placement then takes them to the nearest free sites.
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [ord::dbu_to_microns [$site getWidth]]
  set row_height [ord::dbu_to_microns [$site getHeight]]
  set row_span 3.5
  set gap [expr {2 * $site_width}]
  set cells [list [list tielo $tie_master]]
  foreach {kind name count} $kinds {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list ${kind}_$i [$db findMaster $name]]
    }
  }
  set shape {}
  set x 0.0
  set row 0
  set width 0.0
  foreach cell $cells {
    lassign $cell label master
    set cell_width [ord::dbu_to_microns [$master getWidth]]
    if {$x > 0 && $x + $cell_width > $row_span} {
      set x 0.0
      incr row
    }
    lappend shape [list $label $master $x [expr {$row * $row_height}]]
    set x [expr {$x + $cell_width + $gap}]
    set width [expr {max($width, $x - $gap)}]
  }
  set height [expr {($row + 1) * $row_height}]

  # Groups
  set group 0
  foreach {leg bounds grid} $legs {
    lassign $bounds left bottom right top
    lassign $grid columns rows
    set pitch_x [expr {($right - $left) / $columns}]
    set pitch_y [expr {($top - $bottom) / $rows}]
    for {set j 0} {$j < $rows} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        set x [expr {$left + ($i + 0.5) * $pitch_x - $width / 2}]
        set y [expr {$bottom + ($j + 0.5) * $pitch_y - $height / 2}]
        set x [expr {min(max($x, $left + $edge_clearance), $right - $edge_clearance - $width)}]
        set y [expr {min(max($y, $bottom + $edge_clearance), $top - $edge_clearance - $height)}]

        # A group that reaches into a bank moves east or west, whichever is nearer, out of it.
        foreach box $macros {
          lassign $box macro_left macro_bottom macro_right macro_top
          if {$x < $macro_right + $macro_clearance && $x + $width > $macro_left - $macro_clearance
              && $y < $macro_top + $macro_clearance && $y + $height > $macro_bottom - $macro_clearance} {
            set west_x [expr {$macro_left - $macro_clearance - $width}]
            set east_x [expr {$macro_right + $macro_clearance}]
            set x [expr {abs($west_x - $x) <= abs($east_x - $x) ? $west_x : $east_x}]
          }
        }
        if {$x < $left + $edge_clearance || $x + $width > $right - $edge_clearance} {
          error "spares: group $group of the $leg leg finds no room beside the banks"
        }

        add_spare_group $group $x $y $shape $clock
        incr group
      }
    }
  }

  # Groups at the centre of the units where functional fixes land, two side by side for each
  # unit named in SPARE_HUBS. A unit on csr_clk gets its first group's flops on that clock.
  if {[info exists ::env(SPARE_HUBS)]} {
    foreach unit $::env(SPARE_HUBS) {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach inst [$block getInsts] {
        if {[string match "${unit}.*" [$inst getName]] && [$inst isPlaced]} {
          set box [$inst getBBox]
          set sum_x [expr {$sum_x + [ord::dbu_to_microns [$box xCenter]]}]
          set sum_y [expr {$sum_y + [ord::dbu_to_microns [$box yCenter]]}]
          incr count
        }
      }
      if {$count == 0} {
        error "spares: no placed cell of $unit"
      }
      set centre_x [expr {$sum_x / $count}]
      set centre_y [expr {$sum_y / $count - $height / 2}]
      set csr_clock [$block findNet csr_clk]
      foreach side {-1 1} {
        set hub_clock [expr {$unit eq "u_csr" && $side < 0 && $csr_clock ne "NULL" ? $csr_clock : $clock}]
        set x [expr {$centre_x + ($side < 0 ? -$width - 0.54 : 0.54)}]
        set y [expr {min(max($centre_y, $core_bottom + $edge_clearance), $core_top - $edge_clearance - $height)}]
        set x [expr {min(max($x, $core_left + $edge_clearance), $core_right - $edge_clearance - $width)}]
        foreach box $macros {
          lassign $box macro_left macro_bottom macro_right macro_top
          if {$x < $macro_right + $macro_clearance && $x + $width > $macro_left - $macro_clearance
              && $y < $macro_top + $macro_clearance && $y + $height > $macro_bottom - $macro_clearance} {
            set x [expr {$side < 0 ? $macro_left - $macro_clearance - $width : $macro_right + $macro_clearance}]
          }
        }
        add_spare_group $group $x $y $shape $hub_clock
        puts [format "spares: group %d beside the centre of %s at (%.1f, %.1f)" $group $unit $x $y]
        incr group
      }
    }
  }

  global_connect
  puts "spares: $group groups of [llength $shape] cells, [expr {$group * [llength $shape]}] in all"
}

# One group of the shape at (x, y) in microns, on a site of a row, with its flops on the clock net
proc add_spare_group {group x y shape clock} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [ord::dbu_to_microns [$site getWidth]]
  set row_height [ord::dbu_to_microns [$site getHeight]]
  set core [$block getCoreArea]
  set core_left [ord::dbu_to_microns [$core xMin]]
  set core_bottom [ord::dbu_to_microns [$core yMin]]

  # Lower left corner on a site of a row
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  set y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
  set prefix [format spare_g%02d $group]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  foreach cell $shape {
    lassign $cell label master dx dy
    set inst [odb::dbInst_create $block $master ${prefix}_$label]
    $inst setLocation [ord::microns_to_dbu [expr {$x + $dx}]] [ord::microns_to_dbu [expr {$y + $dy}]]
    $inst setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock
      } elseif {[$mterm getIoType] eq "INPUT" || $label eq "tielo"} {
        $iterm connect $tie_net
      }
    }
    # Flops stay free for the clock tree builder, which stops at a dont_touch sink.
    if {![string match flop* $label]} {
      $inst setDoNotTouch 1
    }
  }
  # The tie net is kept as well, so that repairs leave its 43 loads on the one tie cell.
  $tie_net setDoNotTouch 1
}
