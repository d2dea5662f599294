# Boundary timing of the layout as the router's model writer sees it, at one corner
#
# The model writer times the block from an ideal ramp at each pin, and the top puts its driver's
# delay in front, computed on the pin capacitance of the view. This script times the final layout
# alone in just that way: every input pin gets the ramp (set_input_transition) of the slew that the
# top's driver gives it on the view's pin capacitance, and every figure gets the arrival of that
# driver, both read from PINS_FILE (flow/views_top.tcl with BLOCK=view). The figures are those of
# flow/views_top.tcl, in the same terms: their differences from the layout timed flat in the top
# are the boundary terms that the writer leaves out (flow/views_boundary.py).

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BLOCK_NETLIST)
link_design acb
# the block alone, with the same constraints as the small top: its ports have the same names
read_sdc $::env(TOP_SDC)
read_spef $::env(BLOCK_SPEF)
report_parasitic_annotation

# arrival and slew at each input pin from the view's top
set pins {}
set source [open $::env(PINS_FILE)]
while {[gets $source line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "pin" || [llength $fields] != 10} {
    error "views-ramp: unreadable line '$line' in $::env(PINS_FILE)"
  }
  lassign [lrange $fields 2 end] arrival(min,rise) arrival(max,rise) arrival(min,fall) arrival(max,fall) \
    slew(min,rise) slew(max,rise) slew(min,fall) slew(max,fall)
  set name [lindex $fields 1]
  dict set pins $name [array get arrival]
  foreach edge {rise fall} {
    foreach side {min max} {
      set_input_transition -$edge -$side $slew($side,$edge) [get_ports $name]
    }
  }
}
close $source
foreach clock {clk csr_clk} {
  if {![dict exists $pins $clock]} {
    error "views-ramp: $::env(PINS_FILE) gives no arrival at $clock"
  }
}

proc arrival {name side edge} {
  dict get [dict get $::pins $name] $side,$edge
}

# Each clock starts at its pin with the driver's arrival there, as a source latency, so that every
# register, and every path between the clocks, sees the right one. The timer adds that latency to
# the launch at an input port too, where the top has none; it is taken off again with the clock of
# the port's delay, which the top's constraints give by name: the CSR interface and its reset and
# interrupt on csr_clk, all else on clk.
foreach clock {clk csr_clk} {
  foreach edge {rise fall} {
    set_clock_latency -source -$edge -early [arrival $clock min $edge] [get_clocks $clock]
    set_clock_latency -source -$edge -late [arrival $clock max $edge] [get_clocks $clock]
  }
}

proc port_clock {name} {
  if {[string match axil_* $name] || $name eq "csr_rst_n" || $name eq "irq"} {
    return csr_clk
  }
  return clk
}

proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return $value
}

set output [open $::env(FIGURES_FILE) w]
puts $output "block\tramp\t$::env(CORNER)"

# Slacks with the ports' delays at 0: the top launches at its port, and its driver's arrival at the
# data pin takes the place of the launching clock's latency.
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {[lsearch -exact {clk csr_clk scan_en} $name] >= 0} {
    continue
  }
  if {![dict exists $pins $name]} {
    error "views-ramp: $::env(PINS_FILE) gives no arrival at $name"
  }
  set clock [port_clock $name]
  # a pin that reaches no endpoint has no figure (the timer reads its slack as 0)
  set reached [llength [get_fanout -from $port -flat -endpoints_only]]
  foreach edge {rise fall} {
    set setup [expr {$reached ? [figure [get_property $port slack_max_$edge]] : "none"}]
    if {$setup ne "none"} {
      set setup [format %.3f [expr {$setup + [arrival $clock max rise] - [arrival $name max $edge]}]]
    }
    puts $output [join [list setup $name $edge $setup] \t]
  }
  foreach edge {rise fall} {
    set hold [expr {$reached ? [figure [get_property $port slack_min_$edge]] : "none"}]
    if {$hold ne "none"} {
      set hold [format %.3f [expr {$hold - [arrival $clock min rise] + [arrival $name min $edge]}]]
    }
    puts $output [join [list hold $name $edge $hold] \t]
  }
}

foreach port [get_ports -filter "direction == output" *] {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      set value [figure [get_property [sta::find_pin $name] arrival_${side}_$edge]]
      if {$value ne "none"} {
        set value [format %.3f $value]
      }
      puts $output [join [list output_$side $name $edge $value] \t]
    }
  }
}

foreach clock {clk csr_clk} {
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {![llength $early]} {
    error "views-ramp: $clock reaches no register"
  }
  puts $output [join [list latency_min $clock rise [format %.3f [tcl::mathfunc::min {*}$early]] -] \t]
  puts $output [join [list latency_max $clock rise [format %.3f [tcl::mathfunc::max {*}$late]] -] \t]
}
close $output
