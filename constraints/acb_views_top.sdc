# Small top of the timing views' check (ps, fF)
#
# The block sits in the top of flow/views_top.py, with a BUFx4_ASAP7_75t_L on every input pin and
# 4 fF on every output. The same constraints time the top with the block as its timing view and
# with the block as its final netlist and parasitics, so every figure of the two is compared like
# with like. Port delays are 0, so a setup or hold slack is the block's own requirement at the top's
# port, and an output's arrival is its delay from the top's clock port.

create_clock -name clk -period 666.667 [get_ports clk]
create_clock -name csr_clk -period 1333.333 -waveform {0 666.667} [get_ports csr_clk]
set_propagated_clock [all_clocks]

# The top's own on-chip variation derates, which it applies to the view's delays as to its cells.
# In the flat top the bank gets the block's double derate, as in the block's functional constraints.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set bank [get_lib_cells -quiet */fakeregfile_*]
if {[llength $bank]} {
  set_timing_derate -early -cell_delay 0.90 $bank
  set_timing_derate -late -cell_delay 1.10 $bank
}

set_case_analysis 0 [get_ports scan_en]
set_load 4 [all_outputs]

set clock_ports [get_ports {clk csr_clk}]
set core_inputs [get_ports {psum_* drain_ready layer_start rst_n scan_in*}]
set core_outputs [get_ports {drain_valid drain_row* drain_group* drain_data* layer_done scan_out*}]
set csr_inputs [get_ports {csr_rst_n axil_*} -filter "direction == input"]
set csr_outputs [get_ports {irq axil_*} -filter "direction == output"]
set_input_delay 0 -clock clk $core_inputs
set_output_delay 0 -clock clk $core_outputs
set_input_delay 0 -clock csr_clk $csr_inputs
set_output_delay 0 -clock csr_clk $csr_outputs
