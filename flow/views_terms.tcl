# The three paths of the views' record, term by term, at one corner
#
# SIDE=layout  the layout flat in the small top, a BUFx4_ASAP7_75t_L on the real wire
# SIDE=view    a view (VIEW_LIB) in the small top: the driver on the pin capacitance, then the arcs
# SIDE=ramp    the layout alone from ideal ramps at its pins, each with the slew that the driver
#              gives it on the view's pin capacitance (PINS_FILE), times from the pin: the model
#              writer's terms; with NOMINAL=1 without derates
# SIDE=driving the layout alone under the functional constraints, whose set_driving_cell puts the
#              BUFx4_ASAP7_75t_L on every port as a model: how release 1.0's check timed it
#
# The paths: clk to drain_data[295], late and early; the clock tree to the latest and earliest
# register of clk; psum_data[269] to its ingress register, setup and hold. Written to REPORT_FILE.

set side $::env(SIDE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {$side eq "view"} {
  read_liberty $::env(VIEW_LIB)
} else {
  read_verilog $::env(BLOCK_NETLIST)
}
if {$side eq "view" || $side eq "layout"} {
  read_verilog $::env(TOP_NETLIST)
  link_design acb_views_top
  read_sdc $::env(TOP_SDC)
  set prefix u_acb/
} else {
  link_design acb
  set prefix ""
}
switch $side {
  layout {
    read_spef $::env(TOP_SPEF)
  }
  ramp {
    read_sdc $::env(TOP_SDC)
    read_spef $::env(BLOCK_SPEF)
    set source [open $::env(PINS_FILE)]
    while {[gets $source line] >= 0} {
      lassign [split $line \t] kind name a_min_r a_max_r a_min_f a_max_f s_min_r s_max_r s_min_f s_max_f
      foreach {edge side_ value} [list rise min $s_min_r rise max $s_max_r fall min $s_min_f fall max $s_max_f] {
        set_input_transition -$edge -$side_ $value [get_ports $name]
      }
    }
    close $source
    # NOMINAL=1: without derates, to read the writer's nominal delays
    if {[info exists ::env(NOMINAL)] && $::env(NOMINAL)} {
      set_timing_derate -early 1.0
      set_timing_derate -late 1.0
    }
  }
  driving {
    # the port budgets count from the registers' mean clock arrival, so the parasitics come first
    read_spef $::env(BLOCK_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(BLOCK_SPEF)
  }
  view {}
  default {
    error "views-terms: SIDE is '$side'"
  }
}

set report_file $::env(REPORT_FILE)
close [open $report_file w]
proc note {text} {
  set handle [open $::report_file a]
  puts $handle $text
  close $handle
}
proc section {title command} {
  note "== $title"
  eval $command >> $::report_file
}

set fields {-format full_clock_expanded -fields {slew cap input_pins} -digits 2}
section "clk to drain_data\[295\], late" "report_checks -path_delay max -to [list [get_ports {drain_data[295]}]] $fields"
section "clk to drain_data\[295\], early" "report_checks -path_delay min -to [list [get_ports {drain_data[295]}]] $fields"
if {$side eq "view"} {
  section "psum_data\[269\], setup" "report_checks -path_delay max -from [list [get_ports {psum_data[269]}]] $fields"
  section "psum_data\[269\], hold" "report_checks -path_delay min -from [list [get_ports {psum_data[269]}]] $fields"
  note "== clock latency: the view's clock tree paths start at the pin u_acb/clk"
  foreach property {arrival_min_rise arrival_max_rise slew_min_rise slew_max_rise} {
    note "u_acb/clk $property [format %.2f [get_property [get_pins u_acb/clk] $property]]"
  }
} else {
  set ingress [get_pins "${prefix}g_lane\\\[8\\\].u_lane.ingress_q\\\[13\\\]\$_DFF_P_/D"]
  section "psum_data\[269\], setup" \
    "report_checks -path_delay max -from [list [get_ports {psum_data[269]}]] -to [list $ingress] $fields"
  section "psum_data\[269\], hold" \
    "report_checks -path_delay min -from [list [get_ports {psum_data[269]}]] -to [list $ingress] $fields"
  # the latest and earliest register of clk, through the capture clock of a path to its data pin
  set latest ""
  set earliest ""
  foreach pin [all_registers -rise_clock clk -clock_pins] {
    if {$latest eq "" || [get_property $pin arrival_max_rise] > [get_property $latest arrival_max_rise]} {
      set latest $pin
    }
    if {$earliest eq "" || [get_property $pin arrival_min_rise] < [get_property $earliest arrival_min_rise]} {
      set earliest $pin
    }
  }
  foreach {title pin property} [list latest $latest arrival_max_rise earliest $earliest arrival_min_rise] {
    note "== clock latency, $title register: [get_full_name $pin] [format %.2f [get_property $pin $property]]"
    set data [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
    foreach candidate $data {
      set name [get_property $candidate lib_pin_name]
      if {$name eq "D"} {
        set delay [expr {$title eq "latest" ? "min" : "max"}]
        section "clock tree to the $title register" \
          "report_checks -path_delay $delay -to [list $candidate] -format full_clock_expanded -fields {slew cap input_pins} -digits 2"
      }
    }
  }
}
