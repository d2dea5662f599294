# Settings of the router's own, called from the flow's stages by name

# Repairs keep the AND and OR gates between reset ports and registers, so the reset
# checks and the equivalence proof still find them where synthesis put them.
proc hook_place {} {
  set_opt_config -keep_reset_gates 1
}

# The router's own skew repair evens out the tree after the csr_clk delay buffers.
proc hook_cts_balance {} {
  repair_clock_tree
}
