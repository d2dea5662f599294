# Threshold voltage by slack on the routed layout
#
# A cell with setup slack to spare becomes its RVT twin, or an SLVT cell its LVT twin where the RVT
# one would cost too much; twins have the same footprint and pins, so no wire moves. The timer merges the slowest input edge into a cell's output and the flops' clock
# pins load their leaf, so a swap goes back wherever a path through or beside it falls under a
# floor. Port paths and the port registers' leaves keep their cells, because the flow reads input
# setup up to 12 ps better than sign-off does (p40-27).

# The worst setup and hold slack (ps) at a cell's pins, clock pins aside
proc vt_pin_slack {name} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] ni {input output} || [get_property $pin is_register_clock]} {
      continue
    }
    foreach {side var} {slack_max setup slack_min hold} {
      set slack [get_property $pin $side]
      if {$slack ne "" && $slack ne "INF" && $slack < [set $var]} {
        set $var $slack
      }
    }
  }
  return [list $setup $hold]
}

# The worst slew (ps) at the pins that a cell drives
proc vt_load_slew {name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [get_property $load slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
  }
  return $worst
}

# Candidates of one kind: LVT and SLVT flops (kind "flops") or other cells (kind "logic") for their
# RVT twins, or SLVT cells for their LVT twins (kind "slvt")
proc vt_candidates {kind min_slack} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set picked {}
  set port_leaves [dict create]
  foreach clock {clk csr_clk} {
    foreach pin [port_register_pins $clock] {
      dict set port_leaves [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  # port paths, their registers included
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk csr_clk scan_en}} {
      lappend inputs $port
    }
  }
  set port_cells [dict create]
  foreach cell [concat [get_fanout -from $inputs -flat -only_cells] [get_fanin -to [all_outputs] -flat -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base vt]} {
      continue
    }
    if {[regexp {^(SDFH|DFF)} $base] != ($kind eq "flops") || ($kind eq "slvt" && $vt ne "SL")
        || [regexp {^(FILLER|TAPCELL|DECAP)} $base]} {
      continue
    }
    if {[regexp {^(ICG|DLL|DHL|TIE)} $base] || [string match spare* [$inst getName]] || [$inst isDoNotTouch]
        || [dict exists $port_cells [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_[expr {$kind eq "slvt" ? "L" : "R"}]]
    if {$twin eq "NULL"} {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_cell || ($clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"
                        && [dict exists $port_leaves [string map {\\ {}} [[$clock_pin getNet] getName]]])} {
      continue
    }
    if {[lindex [vt_pin_slack [$inst getName]] 0] < $min_slack || [vt_load_slew [$inst getName]] > 150.0} {
      continue
    }
    # the cells it drives keep the slack too
    set loads_slack 1e9
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          set loads_slack [expr {min($loads_slack, [lindex [vt_pin_slack [[$load getInst] getName]] 0])}]
        }
      }
    }
    if {$loads_slack >= $min_slack} {
      lappend picked [list $inst $master $twin]
    }
  }
  return $picked
}

# The slack (ps) of each end under a floor, by the end's name
proc vt_ends_under {side floor} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay $side -slack_max $floor -group_path_count 50000 \
                  -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}

# Swapped cells on or beside the paths under a floor go back, where the path's end stands under
# the floor and more than half a ps under its slack before the swaps (ends_before). An end that
# stood under the floor before keeps the swaps beside it while it loses no slack by them.
proc vt_revert_paths {swapped_var side floor ends_before} {
  upvar $swapped_var swapped
  set touched [dict create]
  foreach path [find_timing_paths -path_delay $side -slack_max $floor -group_path_count 50000 \
                  -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $ends_before $end] && [get_property $path slack] >= [dict get $ends_before $end] - 0.5} {
      continue
    }
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {![get_property $end is_port]} {
        foreach clock_pin [get_pins -quiet -of_objects [get_property $end instance] -filter "is_register_clock == 1"] {
          lappend pins $clock_pin
        }
      }
    }
    foreach pin $pins {
      if {![get_property $pin is_port]} {
        set inst [get_property $pin instance]
        dict set touched [get_full_name $inst] 1
        # the drivers of the cell's other inputs, whose slew the timer merges into the path's
        foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
          foreach net [get_nets -quiet -of_objects $input] {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
              dict set touched [get_full_name [get_property $driver instance]] 1
            }
          }
        }
      }
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          dict set touched [get_full_name [get_property $load instance]] 1
        }
      }
    }
  }
  set back 0
  dict for {name _} $touched {
    if {[dict exists $swapped $name]} {
      lassign [dict get $swapped $name] inst master
      $inst swapMaster $master
      dict unset swapped $name
      incr back
    }
  }
  return $back
}

# One pass over the cells of one kind; reverts touch only the cells that this pass swapped.
proc vt_recover_pass {kind min_slack setup_floor hold_floor} {
  set setup_before [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold_before [expr {1e12 * [sta::worst_slack_cmd min]}]
  set setup_ends [vt_ends_under max $setup_floor]
  set hold_ends [vt_ends_under min $hold_floor]
  set swapped [dict create]
  foreach entry [vt_candidates $kind $min_slack] {
    lassign $entry inst master twin
    $inst swapMaster $twin
    dict set swapped [$inst getName] [list $inst [[ord::get_db] findMaster $master]]
  }
  set count [dict size $swapped]
  set reverted 0
  for {set round 0} {$round < 30} {incr round} {
    set back {}
    dict for {name entry} $swapped {
      lassign [vt_pin_slack $name] setup hold
      if {$setup < $setup_floor || $hold < $hold_floor || [vt_load_slew $name] > 200.0} {
        lappend back $name
      }
    }
    foreach name $back {
      lassign [dict get $swapped $name] inst master
      $inst swapMaster $master
      dict unset swapped $name
    }
    set count_back [llength $back]
    incr count_back [vt_revert_paths swapped max $setup_floor $setup_ends]
    incr count_back [vt_revert_paths swapped min $hold_floor $hold_ends]
    incr reverted $count_back
    if {$count_back == 0} {
      break
    }
  }
  set setup_after [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold_after [expr {1e12 * [sta::worst_slack_cmd min]}]
  puts [format "vt recover, %s: %d cells to a higher threshold, %d of them back in %d rounds; setup %.1f -> %.1f ps, hold %.1f -> %.1f ps (floors %.1f, %.1f)" \
    $kind $count $reverted $round $setup_before $setup_after $hold_before $hold_after $setup_floor $hold_floor]
  if {$setup_after < min($setup_floor, $setup_before) - 0.5 || $hold_after < min($hold_floor, $hold_before) - 0.5} {
    dict for {name entry} $swapped {
      lassign $entry inst master
      $inst swapMaster $master
    }
    set swapped [dict create]
    puts [format "vt recover, %s: ends under a floor with no swapped cell on them; every swap of the pass went back (setup %.1f, hold %.1f ps)" \
      $kind [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
  }
  return [dict size $swapped]
}

# Flops first: a path has at most two of them, so their swaps cost it a few ps and seldom go back,
# and a flop's clock pin draws several times the power of a gate's. They need flop_slack to spare,
# the other cells min_slack; these follow, timed with the flops as they then stand.
proc recover_vt {flop_slack min_slack setup_floor hold_floor} {
  set total [vt_recover_pass flops $flop_slack $setup_floor $hold_floor]
  incr total [vt_recover_pass logic $min_slack $setup_floor $hold_floor]
  incr total [vt_recover_pass slvt $flop_slack $setup_floor $hold_floor]
  return $total
}
