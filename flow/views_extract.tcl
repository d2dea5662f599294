# Parasitics of the final layout for the timing views, extracted as sign-off extracts them

set_thread_count $::env(THREADS)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# The kit's technology LEF gives the vias no resistance. These are the platform's figures, which
# sign-off sets too, so the views see the same via delays as sign-off's timer.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
