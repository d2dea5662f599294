# Boundary timing of the block in the small top of flow/views_top.py, at one corner
#
# BLOCK=view times the block as its Liberty view (VIEW_LIB); BLOCK=layout times it as the final
# netlist with the final layout's parasitics (TOP_SPEF, from flow/views_top_spef.py), flat.
# Everything else is the same on both sides: the kit's libraries of the corner, the top, its
# constraints and this script. The figures are written one a line to FIGURES_FILE:
#   setup|hold PORT EDGE SLACK         worst slack of the paths from an input port
#   output_max|output_min PORT EDGE T  latest or earliest arrival at an output port
#   latency_min|latency_max CLOCK rise T SLEW
#                                      view: arrival and slew at the block's clock pin, to which the
#                                      check adds the view's clock tree path; layout: earliest or
#                                      latest arrival at the clock pins of the clock's registers
# Times are in ps from the clock edge at the top's clock port.

set block $::env(BLOCK)
if {$block ne "view" && $block ne "layout"} {
  error "views-top: BLOCK is '$block', expected view or layout"
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {$block eq "view"} {
  read_liberty $::env(VIEW_LIB)
} else {
  read_verilog $::env(BLOCK_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design acb_views_top
read_sdc $::env(TOP_SDC)
if {$block eq "layout"} {
  # the block's parasitics, moved under u_acb with each port's wire on the top's net
  read_spef $::env(TOP_SPEF)
  report_parasitic_annotation
}
report_checks -path_delay min_max -digits 2 > $::env(FIGURES_FILE).paths

set output [open $::env(FIGURES_FILE) w]
puts $output "block\t$block\t$::env(CORNER)"


# Figures of each port
#
# The slack at an input port is the worst slack of all paths that start there, and the arrival at
# an output port the latest or earliest of all paths that end there, so each figure is read at the
# port's own pin, for each edge, with no search of paths. A port that no path reaches reads as none.
proc port_figure {name property} {
  set value [get_property [sta::find_pin $name] $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  format %.3f $value
}

set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input" && [lsearch -exact {clk csr_clk scan_en} $name] < 0} {
    lappend inputs $port
  } elseif {$direction eq "output"} {
    lappend outputs $port
  }
}
foreach port $inputs {
  set name [get_full_name $port]
  foreach {side kind} {max setup min hold} {
    foreach edge {rise fall} {
      puts $output [join [list $kind $name $edge [port_figure $name slack_${side}_$edge]] \t]
    }
  }
}
foreach port $outputs {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      puts $output [join [list output_$side $name $edge [port_figure $name arrival_${side}_$edge]] \t]
    }
  }
}
puts "views-top: [llength $inputs] input and [llength $outputs] output ports"

# The view's side also writes, for the boundary terms of flow/views_ramp.tcl, the arrival and slew
# that the top's driver gives each input pin of the block on the view's pin capacitance.
if {$block eq "view" && [info exists ::env(PINS_FILE)]} {
  set pins_file [open $::env(PINS_FILE) w]
  foreach port [concat $inputs [get_ports {clk csr_clk}]] {
    set name [get_full_name $port]
    set pin [get_pins u_acb/$name]
    set values {}
    foreach property {arrival slew} {
      foreach edge {rise fall} {
        foreach side {min max} {
          lappend values [format %.3f [get_property $pin ${property}_${side}_$edge]]
        }
      }
    }
    puts $pins_file [join [list pin $name {*}$values] \t]
  }
  close $pins_file
}

# Clock latency
foreach clock {clk csr_clk} {
  if {$block eq "view"} {
    set pin [get_pins u_acb/$clock]
    foreach side {min max} {
      puts $output [join [list latency_$side $clock rise [format %.3f [get_property $pin arrival_${side}_rise]] \
        [format %.3f [get_property $pin slew_${side}_rise]]] \t]
    }
  } else {
    set early {}
    set late {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    if {![llength $early]} {
      error "views-top: $clock reaches no register"
    }
    puts $output [join [list latency_min $clock rise [format %.3f [tcl::mathfunc::min {*}$early]] -] \t]
    puts $output [join [list latency_max $clock rise [format %.3f [tcl::mathfunc::max {*}$late]] -] \t]
  }
}
close $output
