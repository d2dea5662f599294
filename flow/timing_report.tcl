# Timing of a saved stage in the functional mode at the slow corner, by kind of path

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(STAGE)
read_db $results/$stage.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
layout_settings
estimate_parasitics -placement

source [file join $flow_dir path_kinds.tcl]

set summary [open $results/${stage}_timing.txt w]
set paths [open $results/${stage}_paths.rpt w]
puts $summary "stage $stage"
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
foreach {kind options} $kinds {
  if {[catch {find_timing_paths -path_delay max -group_path_count 1 {*}$options} worst] || ![llength $worst]} {
    puts $summary "$kind no_path"
    continue
  }
  set path [lindex $worst 0]
  puts $summary [format "%s %.1f %s -> %s" $kind [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $paths "==== $kind"
  close $paths
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 {*}$options >> $results/${stage}_paths.rpt
  set paths [open $results/${stage}_paths.rpt a]
}

# Placed cells, taps and fill aside
set counts [dict create cells 0 flops 0 buffers 0 taps 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    dict incr counts taps
  } elseif {[string match FILLER* $name] || [string match DECAP* $name] || [$master isBlock]} {
    continue
  } else {
    dict incr counts cells
    if {[string match SDFH* $name]} {
      dict incr counts flops
    }
    if {[string match BUF* $name] || [string match HB* $name]} {
      dict incr counts buffers
    }
  }
}
dict for {key value} $counts {
  puts $summary "$key $value"
}
close $summary
close $paths
