# Clock arrival at the registers on port paths, by corner

# Registers that an input port reaches, or that reach an output port, without crossing another
# register. Clock ports and the scan enable, held by case analysis in each mode, are left out.
proc port_register_pins {clock} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk csr_clk scan_en}} {
      lappend inputs $port
    }
  }
  set cells [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $cells [get_full_name $cell]] && ![get_property $cell is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Midway between the early and late arrival of the rising edge, in ps, at one scene
proc clock_arrival_ps {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "port skew: no rising arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Per scene: mean, spread (largest distance from the mean) and the registers past a bound.
# Returns {scene {mean spread count {pin arrival ...}}}.
proc port_register_skew {clock {bound 25.0} {file ""}} {
  set pins [port_register_pins $clock]
  if {![llength $pins]} {
    error "port skew: no port registers on $clock"
  }
  set result {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    set arrivals {}
    set total 0.0
    foreach pin $pins {
      set time [clock_arrival_ps $pin $name]
      lappend arrivals $pin $time
      set total [expr {$total + $time}]
    }
    set mean [expr {$total / [llength $pins]}]
    set spread 0.0
    set outside {}
    foreach {pin time} $arrivals {
      set distance [expr {abs($time - $mean)}]
      set spread [expr {max($spread, $distance)}]
      if {$distance > $bound} {
        lappend outside $pin $time
      }
    }
    set line [format "port skew %s %s: %d registers, mean %.1f ps, spread %.1f ps, %d past %.0f ps" \
      $clock $name [llength $pins] $mean $spread [expr {[llength $outside] / 2}] $bound]
    puts $line
    if {$file ne ""} {
      puts $file $line
    }
    dict set result $name [list $mean $spread $outside $arrivals]
  }
  return $result
}

# The first cell above a clock net that is not a tree buffer: a clock gate, or the clock port
proc clock_domain_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Port registers away from the mean move to another clock net of their own domain
#
# The tree builder balances all sinks of a clock, not the registers on port paths as a group, and
# its wire estimate misses the long upper nets as they are routed over the M5 straps. A few
# control registers near the south pins came out 40 ps later than the ingress and drain columns.
# On the routed and extracted layout, each register past the window moves to the nearby clock net,
# below the same clock gate, whose nearest load sees the clock closest to the port-register mean
# at every corner. A net takes at most four such registers a pass.
proc balance_port_registers {clock window reach} {
  set block [ord::get_db_block]
  set reach_dbu [ord::microns_to_dbu $reach]
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set skew [port_register_skew $clock $window]
  set means [lmap scene $scenes {lindex [dict get $skew $scene] 0}]
  set outside {}
  foreach scene $scenes {
    foreach {pin time} [lindex [dict get $skew $scene] 2] {
      dict set outside [get_full_name $pin] $pin
    }
  }
  if {![dict size $outside]} {
    return 0
  }

  # Leaf nets only: a register on an upper net sees its slew (65 ps at SS on p40-24).
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    set upper 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set upper 1
        }
      }
    }
    if {[llength $loads] && !$upper} {
      lappend nets $net [clock_domain_root $net] $loads
    }
  }

  set added [dict create]
  set moves 0
  dict for {name pin} $outside {
    lassign [split $name /] inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set current [$iterm getNet]
    set domain [clock_domain_root $current]
    set box [$inst getBBox]
    # the cost is the distance from the mean summed over corners, each scaled to the slow one
    set cost 0.0
    foreach scene $scenes mean $means {
      set cost [expr {$cost + abs([clock_arrival_ps $pin $scene] - $mean) * [lindex $means 0] / $mean}]
    }
    set best ""
    foreach {net net_domain loads} $nets {
      if {$net eq $current || $net_domain ne $domain
          || ([dict exists $added [$net getName]] && [dict get $added [$net getName]] >= 4)} {
        continue
      }
      set nearest ""
      set nearest_distance $reach_dbu
      foreach load $loads {
        set load_box [[$load getInst] getBBox]
        set distance [expr {abs([$load_box xMin] - [$box xMin]) + abs([$load_box yMin] - [$box yMin])}]
        if {$distance < $nearest_distance} {
          set nearest $load
          set nearest_distance $distance
        }
      }
      if {$nearest eq ""} {
        continue
      }
      set load_pin [get_pins [[$nearest getInst] getName]/[[$nearest getMTerm] getName]]
      set estimate 0.0
      foreach scene $scenes mean $means {
        set estimate [expr {$estimate + abs([clock_arrival_ps $load_pin $scene] - $mean) * [lindex $means 0] / $mean}]
      }
      if {$estimate < $cost - 5.0} {
        set cost $estimate
        set best $net
        set best_pin $load_pin
      }
    }
    if {$best ne "" && [info exists ::env(PORT_SKEW_SETUP_GUARD)] && $::env(PORT_SKEW_SETUP_GUARD) ne ""} {
      # A grade that runs close to its clock keeps the move only if no path through the register
      # would fall below the guard: a later clock takes the time from the paths it launches, an
      # earlier one from the path it captures.
      set scene [lindex $scenes 0]
      set delta [expr {[clock_arrival_ps $best_pin $scene] - [clock_arrival_ps $pin $scene]}]
      set worst ""
      if {$delta > 0} {
        set paths [find_timing_paths -path_delay max -scene $scene -from [get_cells $inst_name]]
      } else {
        set paths [find_timing_paths -path_delay max -scene $scene -to [get_cells $inst_name]]
      }
      foreach path $paths {
        set worst [get_property $path slack]
      }
      if {$worst ne "" && $worst - abs($delta) < $::env(PORT_SKEW_SETUP_GUARD)} {
        puts [format "port skew: %s stays, since a path through it would keep %.1f ps" $name [expr {$worst - abs($delta)}]]
        set best ""
      }
    }
    if {$best ne ""} {
      # The scripted datapath registers are dont_touch, which also guards their pins.
      set guarded [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $best
      $inst setDoNotTouch $guarded
      dict incr added [$best getName]
      incr moves
      puts [format "port skew: %s moves from %s to %s" $name [$current getName] [$best getName]]
    } else {
      puts "port skew: no better clock net within reach of $name"
    }
  }
  return $moves
}
