# Kinds of functional path that the timing reports list by their worst slack

set kinds [list \
  loop        [list -from [get_cells *u_lane.result_q*] -to [get_cells *u_lane.result_q*]] \
  fold_pair   [list -to [get_cells *u_fold.pair_q*]] \
  fold_quad   [list -from [get_cells *u_fold.pair_q*]] \
  ingress     [list -from [get_ports psum_data*]] \
  drain_out   [list -to [get_ports {drain_data* drain_valid drain_row* drain_group*}]] \
  drain_ready [list -from [get_ports drain_ready]] \
  clk_to_csr  [list -from [get_clocks clk] -to [get_clocks csr_clk]] \
  csr_to_clk  [list -from [get_clocks csr_clk] -to [get_clocks clk]] \
]
