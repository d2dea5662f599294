source [file join [file dirname [info script]] setup.tcl]

read_db $results/2_3_place.odb
read_timing_constraints
set block [ord::get_db_block]
layout_settings
# Clock wires go on M5 and above, whose resistance is well below the platform's clock estimate.
set_wire_rc -clock -layer M5
run_hook cts

# Bank clocks off the tree
#
# The tree builder gives macros a tree of their own and clocks them well ahead of the
# registers around them, which costs hold buffers on every bank input. The bank clock pins
# leave their nets here and join the register tree once it stands.
set bank_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend bank_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# Leaves are held to 35 um, since the builder's wire estimate missed a 54 um leaf that routed to
# 63.5 ps of slew at TT (p40-23).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -no_inverters -max_skew 30 -sink_clustering_max_diameter 35

# Bank clocks on the register tree
#
# Each bank gets a buffer of its own at its clock pins, driven by the net that feeds the
# nearest leaf buffer of its clock, so the bank sits at the same depth as the registers
# of its slice.
proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set below [[$inst findITerm Y] getNet]
      set deeper 0
      foreach load [$below getITerms] {
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
          set deeper 1
        }
      }
      if {$deeper} {
        lappend pending $below
      } else {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}

set bank_buffers 0
set bank_drivers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach entry $bank_clocks {
    if {[[lindex $entry 0] getInst] eq $inst} {
      lappend pins $entry
    }
  }
  set source [lindex $pins 0 1]
  set pin_box [[lindex $pins 0 0] getBBox]
  set best ""
  set best_distance 1e12
  foreach leaf [leaf_buffers $source] {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [expr {$best eq "" ? $source : [[$best findITerm A] getNet]}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] bank_clock_buffer_$bank_buffers]
  $buffer setLocation [expr {[$pin_box xMin] - [ord::microns_to_dbu 3.0]}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  # A cell and a net of one name stop the netlist readers of sign-off, so the two differ.
  set net [odb::dbNet_create $block bank_clock_$bank_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    [lindex $entry 0] connect $net
  }
  lappend bank_drivers $buffer
  incr bank_buffers
}

# Clock root at the pin
#
# The tree builder puts its root buffer near the middle of the tree, which leaves the driver outside
# a long wire before the first cell. A buffer at the clk pin takes that wire; csr_clk gets its first
# delay buffer at its pin below.
set clk_port [$block findBTerm clk]
set clk_port_box [$clk_port getBBox]
insert_buffer -net [[$clk_port getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name clk_pin_buffer \
  -net_name clk_pin_net -location [list [expr {[ord::dbu_to_microns [$clk_port_box xMax]] + 1.0}] \
  [ord::dbu_to_microns [$clk_port_box yCenter]]]
foreach net [$block getNets] {
  if {[string match clk_pin_net* [$net getName]]} {
    $net setSigType CLOCK
  }
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max([llength $pins], 1)}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Bank clocks against the registers
#
# The tree is uneven: the nearest leaf can hang one level higher than its neighbours, and the
# bank buffer adds the delay of a 50 fF load. Each bank should see the clock about 40 ps before
# the core registers do, so that its inputs' 50 ps of hold costs few buffers while its short
# write and address paths keep ample setup. A bank outside 25 ps of that moves its buffer one
# level up or down the tree, and the arrivals are measured again.
set_propagated_clock [all_clocks]
set bank_cells {}
foreach cell [get_cells -filter "ref_name == $::env(BANK_MACRO)" *] {
  dict set bank_cells [get_full_name $cell] 1
}
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![dict exists $bank_cells [get_full_name [get_cells -of_objects $pin]]]} {
    lappend register_pins $pin
  }
}
set bank_lead 40.0
set bank_window 25.0
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set target [expr {[mean_arrival $register_pins] - $bank_lead}]
  set moves 0
  foreach buffer $bank_drivers {
    set input [$buffer findITerm A]
    set net [$input getNet]
    set late [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] + 0.0 - $target}]
    set above [net_driver $net]
    if {$late > $bank_window && $above ne "" && [string match BUF* [[$above getMaster] getName]]} {
      $input disconnect
      $input connect [[$above findITerm A] getNet]
      incr moves
    } elseif {$late < -$bank_window} {
      set box [$buffer getBBox]
      set below ""
      set below_distance 1e12
      foreach iterm [$net getITerms] {
        set child [$iterm getInst]
        if {$child eq $buffer || ![$iterm isInputSignal] || ![string match BUF* [[$child getMaster] getName]]} {
          continue
        }
        set child_box [$child getBBox]
        set distance [expr {abs([$child_box xMin] - [$box xMin]) + abs([$child_box yMin] - [$box yMin])}]
        if {$distance < $below_distance} {
          set below $child
          set below_distance $distance
        }
      }
      if {$below ne ""} {
        $input disconnect
        $input connect [[$below findITerm Y] getNet]
        incr moves
      }
    }
  }
  puts [format "bank clocks: pass %d, target %.1f ps, %d moved" $pass $target $moves]
  if {$moves == 0} {
    break
  }
}
foreach buffer $bank_drivers {
  puts [format "bank clocks: %s at %.1f ps" [$buffer getName] [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]]
}

# CSR tree against the core tree
#
# The CSR tree has a few hundred sinks and comes out about half as deep as the core tree.
# Buffers go in at its root until its registers see the clock when the core registers
# that exchange data with them do, within 8 ps.
estimate_parasitics -placement

set crossing_pins {}
foreach {from to side} {clk csr_clk start csr_clk clk end} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                  -group_path_count 2000 -endpoint_path_count 1] {
    # Paths from and to ports have no register clock pin on that side.
    if {$side eq "start"} {
      set found [catch {get_property [lindex [get_property $path points] 0] pin} pin]
    } else {
      set found [catch {get_property $path endpoint_clock_pin} pin]
    }
    if {$found == 0 && $pin ne "" && [get_property $pin is_register_clock]} {
      lappend crossing_pins $pin
    }
  }
}
set core_pins [lsort -unique $crossing_pins]
set csr_pins [all_registers -clock csr_clk -clock_pins]
set csr_net [[$block findBTerm csr_clk] getNet]
set delay_buffers 0
while {$delay_buffers < 16} {
  set gap [expr {[mean_arrival $core_pins] - [mean_arrival $csr_pins]}]
  puts [format "csr_clk tree %.1f ps ahead of the core registers it meets" $gap]
  if {$gap < 8.0 && $delay_buffers > 0} {
    break
  }
  set port_box [[$block findBTerm csr_clk] getBBox]
  insert_buffer -net [$csr_net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name csr_clock_delay_$delay_buffers -net_name csr_clock_delayed_$delay_buffers \
    -location [list [ord::dbu_to_microns [$port_box xMin]] [expr {[ord::dbu_to_microns [$port_box yMax]] + 2.0}]]
  estimate_parasitics -placement
  incr delay_buffers
}
global_connect
detailed_placement

# Port budgets count from the registers' mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1 > $results/3_cts_latency.rpt
run_hook cts_balance

# Scan chains against the tree
source $flow_dir/scan_reorder.tcl
lassign [reorder_scan_chains $results/scan_chains_placed.txt $results/scan_chains.txt fast 4] before after
puts "scan reorder: $before links captured later than they launched at the fast corner, $after now"
estimate_parasitics -placement
repair_timing -setup
# Hold is repaired to the flow's margin at both corners. The repair keeps 5 ps of setup, so that
# no hold buffer lands on the shared end of a long path.
repair_hold -hold_margin $::hold_margin -setup_margin 5
detailed_placement
check_placement -verbose
save_stage 3_cts

report_clock_latency -digits 1 >> $results/3_cts_latency.rpt
report_clock_skew -digits 1 >> $results/3_cts_latency.rpt
report_tns > $results/3_cts_summary.rpt
report_wns >> $results/3_cts_summary.rpt
report_tns -min >> $results/3_cts_summary.rpt

# port-register spread at both corners, judged here on the tree before routing
source $flow_dir/port_skew.tcl
set summary [open $results/3_cts_summary.rpt a]
foreach clock {clk csr_clk} {
  port_register_skew $clock 25.0 $summary
}
close $summary
