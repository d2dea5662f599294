# Accumulation buffer, 1,650 MHz grade, constraints for placement, clock tree and routing

# Read this once before the clock tree and once after it with ::clock_tree_built set to 1, which moves the
# port budgets onto the registers' mean clock arrival. A third reading fails, because OpenSTA can't replace
# an input delay that has a reference pin.
source [file join [file dirname [info script]] acb_1650_func.sdc]

# The flow leaves scan_en free, so repair also times the shift paths through the SI pins and lockup
# latches and mends their hold. Sign-off holds scan_en at 0 or 1 in each of its modes.
unset_case_analysis [get_ports scan_en]

# Input hold margin of the flow's own
#
# Sign-off times each corner in a session of its own, from the register nearest that corner's mean
# arrival and with its own extraction, and the inputs' driving cell model sees the pin's wire in
# its own way. The flow's repairs see both corners at once from one reference register. Input hold
# ends can read some ps better here than at sign-off, so the flow takes the inputs earlier by this
# margin; the release record derives it.
set input_hold_margin 4
set_input_delay {*}$core -min -$input_hold_margin [get_ports {psum_* drain_ready layer_start rst_n scan_in*}]
set_input_delay {*}$core -min -$input_hold_margin [get_ports csr_rst_n]
set_input_delay {*}$csr -min -$input_hold_margin $axil_inputs

# Input setup margin of the flow's own
#
# For the same reason input setup ends read up to 11.5 ps better here than at sign-off, so the
# inputs arrive later by this margin. runs/p40-27.rst derives it.
set input_setup_margin 12
set_input_delay {*}$core -max [expr {272.7 + $input_setup_margin}] [get_ports psum_*]
set_input_delay {*}$core -max [expr {242.4 + $input_setup_margin}] [get_ports drain_ready]
set_input_delay {*}$core -max [expr {303.0 + $input_setup_margin}] [get_ports {layer_start rst_n scan_in*}]
set_input_delay {*}$core -max [expr {303.0 + 20 + $input_setup_margin}] [get_ports csr_rst_n]
set_input_delay {*}$csr -max [expr {666.7 + $input_setup_margin}] $axil_inputs

# Slew held 20 ps under the kit's 320 ps in the flow
#
# Sign-off's extraction reads the slew of a long net a few percent above the router's reading:
# 321.7 ps on a port buffer's wire and 331.8 ps on a flop's 60 um output net, where the routed
# repair had left them under 320 ps. With this limit the routed repair mends such nets on its
# own extraction.
set_max_transition 300 [current_design]
