# Silkworm-ACB accumulation buffer, 64-row derivative: the same 40 lanes, clocks and port budgets
# as the 1,500 MHz block, with 20 banks of the two-port 64 x 64 register file and its own L outline
kind = "block"
kit = "asap7"

# ceiling: twice the planned 80,000 placed cells
cells = 160000

# core and CSR clocks in the functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.666667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 1.333333
uncertainty_ns = [0.008, 0.020]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# psum ingress, west edge
[[timing.port]]
name = ["psum_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

# drain link, notch edges
[[timing.port]]
name = ["drain_*"]
modes = ["func"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]

# sideband and layer start and done, south edge
[[timing.port]]
name = ["layer_*", "irq", "rst_n", "csr_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# AXI4-Lite on the CSR clock, south edge
[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.733]
output_ns = [0.0, 0.733]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one psum per lane per cycle on the sustained same-address workload
[[goal]]
figure = "bench_lane_rate"
min = 1.0

# outline at 62% utilization: the box that 62% gives, 34,870 um2 (the 1,500 MHz block's unsnapped
# 36,903 um2 scaled by the area of cells and banks, 16,044 of 16,980 um2 with 8.36 x 28.0 um banks),
# and at most half a 1.08 um snapping step on each side
[[goal]]
figure = "die_area_um2"
max = 35100

# power at the workload (TT), each bank counted at 2.0 mW: the 1,500 MHz block's 110.3 mW and the
# 3.4 mW spread between three layouts of its RTL (108.1 to 111.5 mW)
[[goal]]
figure = "power_mw"
max = 114
