# Accumulation buffer, 1,650 MHz grade: hold of csr_rst_n against csr_clk, for the route stage's last hold repair
#
# The shift mode times csr_rst_n against csr_clk, as it is launched, so its core-domain loads keep the
# crossing's 28 ps of hold there, while the functional constraints time it against clk. The flow has no
# shift session, so its last hold repair times that hold as well.
source /opt/signoff/sdc.tcl
set csr [at_mean_arrival csr_clk]
set_input_delay {*}$csr -min -4 -add_delay [get_ports csr_rst_n]
