# Hold (GAP_SIDE=min, the default) or setup (GAP_SIDE=max) slack of every close end, as the flow's
# repairs see it: the routed layout, both corners in one session, the flow's constraints and the
# flow's extraction. Hold is taken at both corners, setup at the slow one. Compared with sign-off's
# own figures by port_hold_gap.py.

source [file join [file dirname [info script]] setup.tcl]

read_db $results/6_final.odb
set ::clock_tree_built 1
read_timing_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}

set side [expr {[info exists ::env(GAP_SIDE)] ? $::env(GAP_SIDE) : "min"}]
if {$side ni {min max}} {
  error "port gap: GAP_SIDE is $side, not min or max"
}
set out [open $::env(HOLD_ENDS) w]
foreach scene [expr {$side eq "min" ? {slow fast} : {slow}}] {
  foreach path [find_timing_paths -path_delay $side -scene $scene -group_path_count 200000 \
                  -endpoint_path_count 1 -slack_max 60] {
    puts $out [format "%s\t%.3f\t%s\t%s" $scene [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}
close $out
