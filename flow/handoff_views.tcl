# Timing model or constraints of one corner for the NPU top
#
# Only the one corner's libraries are read: with several corners in a session, every model
# would take the slow corner's clock-to-output delays.

set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DATABASE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)

# The port budgets are taken at the registers' mean clock arrival, so the constraints come after
# the parasitics, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

if {[info exists ::env(HANDOFF_SDC)]} {
  write_sdc $::env(HANDOFF_SDC)
}

# A load set by the constraints is timed only once the parasitics are read again.
if {[info exists ::env(HANDOFF_MODEL)]} {
  read_spef $::env(HANDOFF_SPEF)
  set corner $::env(HANDOFF_CORNER)
  write_timing_model -library_name acb_$corner -cell_name acb $::env(HANDOFF_MODEL)

  # The view names its own make target, in place of the comment lines that open the model.
  set model [open $::env(HANDOFF_MODEL)]
  set text [read $model]
  close $model
  set head [string first "library (" $text]
  if {$head < 0} {
    error "handoff: $::env(HANDOFF_MODEL) has no library group"
  }
  set model [open $::env(HANDOFF_MODEL) w]
  puts $model "/* acb timing model of the router, corner $corner, written by 'make handoff' with flow/handoff_views.tcl. */"
  puts $model "/* In each output pin, the timing group with an sdf_cond holds the early (minimum) delays. */"
  puts -nonewline $model [regsub -line {^\s*/\*.*\*/\s*\n} [string range $text $head end] ""]
  close $model
}
