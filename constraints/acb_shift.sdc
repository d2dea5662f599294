# Accumulation buffer, scan shift mode (ps, fF)

# clocks
# Both clock ports carry the 100 MHz scan clock in this mode, with the same phase.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The two clock ports may still arrive 20 ps apart, which matters to hold where a chain passes between the domains.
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

# scan held on
# scan_en is 1 throughout shift, so every flop takes its SI pin and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# The tester drives and samples every port within a fifth of the period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set csr [at_mean_arrival csr_clk]

# scan chains
set_input_delay {*}$core -max 2000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# core ports
set core_inputs [get_ports {psum_* drain_ready layer_start rst_n}]
set core_outputs [get_ports {drain_valid drain_row* drain_group* drain_data* layer_done}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# CSR ports
set csr_inputs [get_ports -filter "direction == input" {axil_* csr_rst_n}]
set csr_outputs [get_ports -filter "direction == output" {axil_* irq}]
set_input_delay {*}$csr -max 2000 $csr_inputs
set_input_delay {*}$csr -min 0 $csr_inputs
set_output_delay {*}$csr -max 2000 $csr_outputs
set_output_delay {*}$csr -min 0 $csr_outputs
