# Boundary timing of the final layout at one corner, as the timing views should give it

set_thread_count $::env(THREADS)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# functional constraints as sign-off reads them, driving cells included
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
sta::worst_slack_cmd max

set output [open $::env(REFERENCE_FILE) w]
puts $output "corner\t$::env(HANDOFF_CORNER)"

proc ps {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

# Clock driver delay
#
# The port's own arrival leaves out the delay of the driving cell, but every path through the port
# carries it. The views must not, since the top times its own driver, so it is read from the
# expanded report of one path per clock and taken off every time below.
proc driver_delays {clock} {
  set found {}
  foreach {side launch capture} {max late early min early late} {
    with_output_to_variable text [list report_checks -path_delay $side -from [get_clocks $clock] \
      -to [get_clocks $clock] -format full_clock_expanded -digits 4]
    set times [regexp -all -inline -line "^\\s+(\[-0-9.\]+)\\s+\[-0-9.\]+\\s+\\^ $clock \\(in\\)\$" $text]
    if {[llength $times] != 4} {
      error "views-reference: no launch and capture clock path of $clock in the $side report"
    }
    dict set found $launch [lindex $times 1]
    dict set found $capture [lindex $times 3]
  }
  return $found
}

foreach clock {clk csr_clk} {
  set driver($clock) [driver_delays $clock]
  puts $output "driver\t$clock\t[dict get $driver($clock) early]\t[dict get $driver($clock) late]"
}

proc driver {clock side} {
  dict get $::driver($clock) [expr {$side eq "max" ? "late" : "early"}]
}

proc slew {pin side edge} {
  format %.3f [get_property $pin slew_${side}_$edge]
}

# Clock latency
#
# Earliest and latest rising edge at the clock pins of the clock's registers, banks included, as
# the top balances its tree against both.
foreach clock {clk csr_clk} {
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {![llength $early]} {
    error "views-reference: $clock reaches no register"
  }
  set port [get_ports $clock]
  puts $output [join [list latency_min $clock rise \
    [format %.3f [expr {[tcl::mathfunc::min {*}$early] - [driver $clock min]}]] [slew $port min rise]] \t]
  puts $output [join [list latency_max $clock rise \
    [format %.3f [expr {[tcl::mathfunc::max {*}$late] - [driver $clock max]}]] [slew $port max rise]] \t]
}

# Worst path of each port
#
# One search per side and edge covers a whole group of ports, which is many times faster than a
# search from every port. A port's worst path can only be missed where an endpoint returned as many
# paths as asked for, so the ports behind such an endpoint are searched again one at a time. Every
# search frees the paths of the one before, so the figures are read as soon as a search is done.
set paths_per_endpoint 8

proc worst_figures {side edge direction ports figure} {
  set named {}
  foreach port $ports {
    dict set named [get_full_name $port] $port
  }
  set key [expr {$direction eq "from" ? "startpoint" : "endpoint"}]

  set worst {}
  set count {}
  set ends [find_timing_paths -path_delay $side -${edge}_${direction} $ports \
    -group_path_count 100000000 -endpoint_path_count $::paths_per_endpoint -unique_paths_to_endpoint]
  foreach end $ends {
    set port [get_full_name [get_property $end $key]]
    set endpoint [get_property $end endpoint]
    dict lappend count [get_full_name $endpoint] $endpoint
    if {![dict exists $worst $port] || [get_property $end slack] < [get_property [dict get $worst $port] slack]} {
      dict set worst $port $end
    }
  }
  set figures {}
  dict for {port end} $worst {
    dict set figures $port [$figure $end [dict get $named $port] $side $edge]
  }

  set again {}
  if {$direction eq "from"} {
    dict for {endpoint pins} $count {
      if {[llength $pins] < $::paths_per_endpoint} {
        continue
      }
      foreach start [all_fanin -to [lindex $pins 0] -startpoints_only] {
        if {[dict exists $named [get_full_name $start]]} {
          dict set again [get_full_name $start] 1
        }
      }
    }
  }
  foreach port [dict keys $again] {
    set end ""
    foreach path [find_timing_paths -path_delay $side -${edge}_from [dict get $named $port] -group_path_count 1] {
      if {$end eq "" || [get_property $path slack] < [get_property $end slack]} {
        set end $path
      }
    }
    dict unset figures $port
    if {$end ne ""} {
      dict set figures $port [$figure $end [dict get $named $port] $side $edge]
    }
  }
  puts "views-reference: $side $edge $direction [llength $ports] ports, [llength $ends] paths,\
    [dict size $again] ports searched alone"
  return $figures
}

# Setup and hold at the psum inputs
#
# A requirement counts from the clock edge at the clock pin to the data edge at the data pin, so
# neither driving cell is in it. Clock uncertainty stays out, since the top adds its own. The
# timer puts the driving cell's delay on the wire from the port, together with the wire's own, so
# the data path counts from the first cell and the wire column stays 0.
proc input_figure {end port side edge} {
  set points [get_property $end points]
  set start [get_property [lindex $points 1] arrival]
  set clock [get_full_name [$end target_clk]]
  set capture [expr {$side eq "max" ? "min" : "max"}]
  set data [expr {[ps [$end data_arrival_time]] - $start}]
  set wire [expr {[get_property [lindex $points 1] arrival] - $start}]
  set latency [expr {[ps [$end target_clk_delay]] - [driver $clock $capture]}]
  set margin [ps [$end margin]]
  if {$side eq "max"} {
    set required [expr {$data + $margin - $latency}]
  } else {
    set required [expr {$latency + $margin - $data}]
  }
  list [format %.3f $required] $clock [slew [get_ports $clock] $capture rise] [slew $port $side $edge] \
    [format %.3f $wire]
}

set inputs [get_ports -filter "direction == input" psum_*]
foreach side {max min} {
  foreach edge {rise fall} {
    set figures($side,$edge) [worst_figures $side $edge from $inputs input_figure]
  }
}

foreach port $inputs {
  set name [get_full_name $port]
  foreach {side kind} {max setup min hold} {
    foreach edge {rise fall} {
      if {[dict exists $figures($side,$edge) $name]} {
        puts $output [join [list $kind $name $edge {*}[dict get $figures($side,$edge) $name]] \t]
      } else {
        puts $output "$kind\t$name\t$edge\tnone"
      }
    }
  }
}

# Clock to output at the drain outputs
proc output_figure {end port side edge} {
  set clock [get_full_name [get_property $end startpoint_clock]]
  set load [format %.3f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
  list [format %.3f [expr {[ps [$end data_arrival_time]] - [driver $clock $side]}]] $clock \
    [slew [get_ports $clock] $side rise] $load
}

set outputs [get_ports -filter "direction == output" drain_*]
foreach side {max min} {
  foreach edge {rise fall} {
    set figures($side,$edge) [worst_figures $side $edge to $outputs output_figure]
  }
}

foreach port $outputs {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      if {[dict exists $figures($side,$edge) $name]} {
        puts $output [join [list output_$side $name $edge {*}[dict get $figures($side,$edge) $name]] \t]
      } else {
        puts $output "output_$side\t$name\t$edge\tnone"
      }
    }
  }
}
close $output
