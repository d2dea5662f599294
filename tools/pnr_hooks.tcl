# Settings of the router's own, called from the flow's stages by name

# Repairs keep the AND and OR gates between reset ports and registers, so the reset
# checks and the equivalence proof still find them where synthesis put them.
proc hook_place {} {
  set_opt_config -keep_reset_gates 1
  repair_economy
}

# A grade may give the repairs a higher price of period in area, and have them close every end in
# reach when the worst stays missed (REPAIR_AREA_PER_PERIOD, REPAIR_CLOSE_REACHABLE).
proc repair_economy {} {
  if {[info exists ::env(REPAIR_AREA_PER_PERIOD)] && $::env(REPAIR_AREA_PER_PERIOD) ne ""} {
    set_opt_config -area_per_period $::env(REPAIR_AREA_PER_PERIOD)
  }
  if {[info exists ::env(REPAIR_CLOSE_REACHABLE)] && $::env(REPAIR_CLOSE_REACHABLE) ne ""} {
    set_opt_config -close_reachable $::env(REPAIR_CLOSE_REACHABLE)
  }
}

proc hook_cts {} {
  repair_economy
}

# The router's own skew repair evens out the tree after the csr_clk delay buffers.
proc hook_cts_balance {} {
  repair_clock_tree
}

# Global-route estimates follow the platform's extraction rules, which the routed timing is read with.
proc hook_route {} {
  set_extraction_rules_file -flow $::platform/rcx_patterns.rules
  repair_economy
}

# A detailed route that is stuck starts again from another seed of the router's own choices.
proc hook_route_retry_args {call} {
  return [list -or_seed $call]
}

# Setup, hold and limits repaired again on extracted wires, at both corners, with the route stage's
# setup margin and the flow's hold margin in hand, and the changes routed.
proc hook_routed {} {
  repair_routed_timing -hold_margin $::hold_margin -setup_margin $::routed_setup_margin -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
}
