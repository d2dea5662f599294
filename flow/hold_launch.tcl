# Hold at the launch side of short paths

# The hold repair pads a short path at its end, and where that end also closes a long path it
# gives up (the adder's sum bits, whose register is clocked after the addend's). A buffer between
# the launching register and the path's first gate delays only the paths through that pin. It goes
# in where hold at the fast corner is under the margin and setup through that pin has at least
# the given slack. Returns the number of buffers.
proc hold_launch_buffers {hold_margin setup_reserve} {
  set count 0
  set done [dict create]
  foreach path [find_timing_paths -path_delay min -scene fast -slack_max $hold_margin \
                  -group_path_count 200 -endpoint_path_count 1] {
    # the first gate input after the launching register's output
    set load ""
    set seen_output 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        break
      }
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        set seen_output 1
      } elseif {$seen_output && $direction eq "input"} {
        set load $pin
        break
      }
    }
    if {$load eq "" || [get_full_name $load] eq [get_full_name [get_property $path endpoint]]
        || [dict exists $done [get_full_name $load]]} {
      continue
    }
    set setup [get_property $load slack_max]
    if {$setup eq "INF" || $setup < $setup_reserve} {
      continue
    }
    dict set done [get_full_name $load] 1
    set buffer [insert_buffer -load_pins $load -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name hold_launch -net_name hold_launch_net]
    incr count
    puts [format "hold at launch: %s gets %s, hold %.1f ps, setup %.1f ps through it" [get_full_name $load] \
      [get_full_name $buffer] [get_property $path slack] $setup]
  }
  return $count
}

# Hold buffers on paths that miss setup
#
# The repair before routing pads a short path at its end, reading setup there from global routes.
# Where the routed wires then leave a long path through the same end short of setup, its hold
# buffers come out again, and the hold pass above pads the short path at its launch side instead.
# Returns the number of buffers removed.
proc setup_path_hold_buffers {setup_margin} {
  set block [ord::get_db_block]
  set removed 0

  # Every path is read before any buffer goes, since paths can share a hold buffer, and a path
  # read after its buffer has gone names a deleted pin.
  set doomed {}
  foreach path [find_timing_paths -path_delay max -scene slow -slack_max $setup_margin \
                  -group_path_count 50 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[string match hold* $name] && ![dict exists $doomed $name]} {
        dict set doomed $name [list $endpoint $slack]
      }
    }
  }

  dict for {name cause} $doomed {
    lassign $cause endpoint slack
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {[llength [$output_net getBTerms]]} {
      continue
    }
    foreach iterm [$output_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set guarded [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input_net
      $load setDoNotTouch $guarded
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
    puts [format "setup at %s: %s removed, slack %.1f ps" $endpoint $name $slack]
  }
  return $removed
}
