# Silkworm-ACB accumulation buffer, 1,650 MHz grade: the same block, outline and pins as the
# 1,500 MHz grade, with the core clock 10% faster and every port budget the same share of its period
kind = "block"
kit = "asap7"

# ceiling: twice the planned 80,000 placed cells
cells = 160000

# core clock at 1,650 MHz and the CSR clock divided by two from it, in the functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.606061
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 1.212121
uncertainty_ns = [0.008, 0.020]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# psum ingress, west edge: 300 ps of 666.7 ps at 1,500 MHz, 45% of the period
[[timing.port]]
name = ["psum_*"]
modes = ["func"]
input_pct = [0, 45]

# drain link, notch edges: 267 ps of 666.7 ps, 40%
[[timing.port]]
name = ["drain_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# sideband and layer start and done, south edge: 333 ps of 666.7 ps, 50%
[[timing.port]]
name = ["layer_*", "irq", "rst_n", "csr_rst_n"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# AXI4-Lite on the CSR clock, south edge: 733 ps of 1,333 ps, 55%
[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one psum per lane per cycle on the sustained same-address workload
[[goal]]
figure = "bench_lane_rate"
min = 1.0

# the frozen outline of the 1,500 MHz grade: an L in a bounding box of 252.72 x 145.80 um
[[goal]]
figure = "die_area_um2"
max = 36847

# power at the workload (TT): the 1,500 MHz grade's 110.3 mW scaled by the clock to 121.3 mW,
# and 5% more for the faster cells and buffers
[[goal]]
figure = "power_mw"
max = 127
