# Accumulation buffer, functional mode (ps, fF)

# clocks
create_clock -name clk -period 666.667 [get_ports clk]
# csr_clk is clk divided by two outside the block, so both rise together at 0.
create_clock -name csr_clk -period 1333.333 -waveform {0 666.667} [get_ports csr_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The integrator may deliver clk and csr_clk up to 20 ps apart at the ports, so paths between them get 20 ps more.
set_clock_uncertainty -from clk -to csr_clk -setup 40
set_clock_uncertainty -from csr_clk -to clk -setup 40
set_clock_uncertainty -from clk -to csr_clk -hold 28
set_clock_uncertainty -from csr_clk -to clk -hold 28

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The bank macro has a typical view only, so it gets twice the derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# scan held off
# scan_en is 0 in functional operation. The shift mode times the chains with it at 1.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set csr [at_mean_arrival csr_clk]

# psum ingress, west edge
set_input_delay {*}$core -max 300 [get_ports psum_*]
set_input_delay {*}$core -min 0 [get_ports psum_*]

# drain link
set_input_delay {*}$core -max 267 [get_ports drain_ready]
set_input_delay {*}$core -min 0 [get_ports drain_ready]
set_output_delay {*}$core -max 267 [get_ports {drain_valid drain_row* drain_group* drain_data*}]
set_output_delay {*}$core -min 0 [get_ports {drain_valid drain_row* drain_group* drain_data*}]

# layer control and core reset
set_input_delay {*}$core -max 333 [get_ports {layer_start rst_n}]
set_input_delay {*}$core -min 0 [get_ports {layer_start rst_n}]
set_output_delay {*}$core -max 333 [get_ports layer_done]
set_output_delay {*}$core -min 0 [get_ports layer_done]

# CSR reset and interrupt
set_input_delay {*}$csr -max 333 [get_ports csr_rst_n]
set_input_delay {*}$csr -min 0 [get_ports csr_rst_n]
set_output_delay {*}$csr -max 333 [get_ports irq]
set_output_delay {*}$csr -min 0 [get_ports irq]

# AXI4-Lite
set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$csr -max 733 $axil_inputs
set_input_delay {*}$csr -min 0 $axil_inputs
set_output_delay {*}$csr -max 733 $axil_outputs
set_output_delay {*}$csr -min 0 $axil_outputs

# scan ports
# The stitched chains start and end at these ports in this mode too, through the flops' SI pins, which are timed
# whatever scan_en holds. They get the budget of the south edge, where they sit, so no chain end is left untimed.
set_input_delay {*}$core -max 333 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 333 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
