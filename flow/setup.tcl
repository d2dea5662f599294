# technology, cells and timing libraries

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
file mkdir $results
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MACRO).lef

# Slow and fast corners
#
# Every repair and report sees both: setup binds at the slow corner, and hold, the bank inputs'
# 50 ps among it, at the fast one.
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# Router-specific additions live outside the flow, in the hooks file the make include names.
proc run_hook {name args} {
  if {[llength [info procs ::hook_$name]]} {
    ::hook_$name {*}$args
  }
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc read_timing_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Routing layers and the cells that repairs may not pick, for every stage after the floorplan
proc layout_settings {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  # Scan flops and clock gates come only from the swap and the RTL; the smallest cells and DFFHQx4,
  # which has no scan twin, are barred as in the platform.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Hold margin of every repair, ps. Sign-off reads register ends about 1 ps under the flow (p40-30).
set ::hold_margin 7

# Hold repair, which may also take the delay cells that HOLD_DELAY_CELLS names, though the dont-use
# list bars them everywhere else. It mends the ends under the margin and pads no others: the margin
# is set from what sign-off reads, and the router's own padding of ends that meet it narrowly cost
# hundreds of buffers a call.
proc repair_hold {args} {
  set cells [expr {[info exists ::env(HOLD_DELAY_CELLS)] ? $::env(HOLD_DELAY_CELLS) : ""}]
  if {$cells ne ""} {
    unset_dont_use $cells
  }
  repair_timing -hold -hold_missed_only {*}$args
  if {$cells ne ""} {
    set_dont_use $cells
  }
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
