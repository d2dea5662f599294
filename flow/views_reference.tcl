# Boundary timing of the final layout at one corner, as the timing views should give it

set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DATABASE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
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

proc worst {side args} {
  lindex [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] 0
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

# Setup and hold at the psum inputs
#
# A requirement counts from the clock edge at the clock pin to the data edge at the data pin, so
# neither driving cell is in it. Clock uncertainty stays out, since the top adds its own. Timers
# differ on whether a path's first point holds the driving cell's delay, so the arrival at the data
# pin is read from the report, as for the clocks, ahead of the path search whose results a report
# would free.
proc port_arrival {port side edge} {
  set name [get_full_name $port]
  with_output_to_variable text [list report_checks -path_delay $side -${edge}_from $port -format full -digits 4]
  set pattern "^\\s+\[-0-9.\]+\\s+(\[-0-9.\]+)\\s+\[v^\] [string map {[ \\[ ] \\]} $name] \\(in\\)\$"
  if {![regexp -line $pattern $text -> time]} {
    return ""
  }
  return $time
}

foreach port [get_ports -filter "direction == input" psum_*] {
  set name [get_full_name $port]
  foreach {side kind} {max setup min hold} {
    foreach edge {rise fall} {
      set start [port_arrival $port $side $edge]
      set end [worst $side -${edge}_from $port]
      if {$end eq ""} {
        puts $output "$kind\t$name\t$edge\tnone"
        continue
      }
      if {$start eq ""} {
        error "views-reference: no arrival at $name in its $side report"
      }
      set clock [get_full_name [$end target_clk]]
      set data [expr {[ps [$end data_arrival_time]] - $start}]
      set wire [expr {[get_property [lindex [get_property $end points] 1] arrival] - $start}]
      set latency [expr {[ps [$end target_clk_delay]] - [driver $clock [expr {$side eq "max" ? "min" : "max"}]]}]
      set margin [ps [$end margin]]
      if {$kind eq "setup"} {
        set required [expr {$data + $margin - $latency}]
      } else {
        set required [expr {$latency + $margin - $data}]
      }
      puts $output [join [list $kind $name $edge [format %.3f $required] $clock \
        [slew [get_ports $clock] [expr {$side eq "max" ? "min" : "max"}] rise] [slew $port $side $edge] \
        [format %.3f $wire]] \t]
    }
  }
}

# Clock to output at the drain outputs
foreach port [get_ports -filter "direction == output" drain_*] {
  set name [get_full_name $port]
  set load [format %.3f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
  foreach side {max min} {
    foreach edge {rise fall} {
      set end [worst $side -${edge}_to $port]
      if {$end eq ""} {
        puts $output "output_$side\t$name\t$edge\tnone"
        continue
      }
      set clock [get_full_name [get_property $end startpoint_clock]]
      set delay [expr {[ps [$end data_arrival_time]] - [driver $clock $side]}]
      puts $output [join [list output_$side $name $edge [format %.3f $delay] $clock \
        [slew [get_ports $clock] $side rise] $load] \t]
    }
  }
}
close $output
