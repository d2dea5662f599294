# Silkworm-ACB accumulation buffer, flat, one level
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

# the outline frozen with the RTL: an L in a bounding box of 252.72 x 145.80 um (36,846.6 um2),
# from 62% utilization at the floorplan; the notch is the vector unit's
[[goal]]
figure = "die_area_um2"
max = 36847
