# Functional timing of the final layout at one corner, with that corner's libraries alone

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MACRO).lef
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# Port budgets count from the registers' mean clock arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
# A load set by the constraints is timed only once the parasitics are read again.
read_spef $results/6_final.spef

set summary [open $results/6_final_$corner.txt w]
puts $summary "corner $corner"
puts $summary [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Worst slew at the cells that an input pin drives, and behind them on the port buffers' outputs
foreach {label level} {input_pin_slew 0 input_buffer_slew 1} {
  set worst 0.0
  set where none
  foreach port [all_inputs] {
    if {[get_full_name $port] in {clk csr_clk}} {
      continue
    }
    set nets [get_nets -of_objects $port]
    if {$level} {
      set nets [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects \
        [get_pins -of_objects $nets -filter "direction == input"]] -filter "direction == output"]]
    }
    foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set where "[get_full_name $port] at [get_full_name $pin]"
      }
    }
  }
  puts $summary [format "%s_ps %.1f %s" $label $worst $where]
}

# Clock-pin slew at registers and banks
set worst 0.0
set where none
set past50 0
set past55 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > 50.0} { incr past50 }
  if {$slew > 55.0} { incr past55 }
  if {$slew > $worst} {
    set worst $slew
    set where [get_full_name $pin]
  }
}
puts $summary [format "clock_pin_slew_ps %.1f %s (%d pins past 50 ps, %d past 55 ps)" $worst $where $past50 $past55]

source [file join $flow_dir port_skew.tcl]
foreach clock {clk csr_clk} {
  port_register_skew $clock 25.0 $summary
}

source [file join $flow_dir path_kinds.tcl]
foreach {kind options} $kinds {
  foreach side {max min} {
    set worst [find_timing_paths -path_delay $side -group_path_count 1 {*}$options]
    if {![llength $worst]} {
      puts $summary "${kind}_$side no_path"
      continue
    }
    set path [lindex $worst 0]
    puts $summary [format "%s_%s %.1f %s -> %s" $kind $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $summary
