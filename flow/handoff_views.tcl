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
}
