p40-31 and p40-32: sign-off's port margins in the flow, and the layout of release 1.1
=====================================================================================

p40-31 took together what p40-27 to p40-30 had shown (``runs/p40-27.rst``): inputs 12 ps later for
setup in the flow's constraints, the repair on extracted wires aiming at 14 ps of setup, a hold
margin of 7 ps in every repair, and no threshold swap on port paths. The constraints changed, so
every stage ran again.

Sign-off's slack check read +18.5 ps of setup, but +4.4 ps of hold at FF, on a bank input:

.. code-block:: text

   0.004415  g_bank[4].u_bank.u_bank/wdata_in[36]  g_lane[9].u_lane.result_q[4]$_DFF_P_/QN
   0.005750  g_bank[9].u_bank.u_bank/waddr_in[6]   g_pair[4].u_forward.s5_row_q[6]$_DFF_P_/QN
   0.006254  g_bank[8].u_bank.u_bank/wdata_in[63]  g_lane[17].u_lane.result_q[31]$_DFF_P_/QN
   0.006639  g_pair[5].u_forward.s3_row_q[0]$_DFF_P_/SI  g_lane[23].u_lane.forward_s7_q[21]$_DFF_P_/QN

The flow read these four ends at +8.7, +11.7, +10.4 and +7.7 ps: the bank inputs 4.2 to 6.0 ps
better than sign-off, the register end 1.1 ps. So p40-32 gives the bank clock pins 6 ps more hold
uncertainty in the route and final stages (``flow/bank_hold.tcl``); on p40-31's layout that left
five ends under the 7 ps margin, which the route stage's hold repairs pad. Only the route and final
stages ran again. p40-32 is the layout of release 1.1.

Results
-------

Flow figures from ``build/pnr/6_final_*.txt`` (each corner in a session of its own); sign-off from
``signoff run --only slack,electrical`` on the same build.

=========================================  ==============  ==============  ==============
Figure                                     p40-23          p40-31          p40-32
=========================================  ==============  ==============  ==============
Setup at SS, flow / sign-off               +11.8 / +14.1   +14.7 / +18.5   +14.6 / +18.4
Hold at FF, flow / sign-off                +6.2 / +5.0     +7.0 / +4.4     +7.2 / +5.9
Hold at TT, flow                           +11.6           +11.6           +9.9
Port-register spread SS / TT / FF, flow    17.9/13.4/11.4  13.9/11.1/11.0  13.8/10.5/10.4
Register clock-pin slew, TT / SS, flow     63.5 / 71.8     47.0 / 67.3     48.7 / 69.9
Worst slew behind an input pin, SS, flow   289.5 ps        276.9 ps        259.2 ps
Sign-off slack and electrical              pass            pass            pass
Cells swapped to RVT                       none            15,240          15,419
Hold cells (delay cells among them)        1,496 (1,380)   1,827 (1,637)   1,882 (1,668)
Placed cells after routing                 67,980          68,029          68,085
Router violations                          0               0               0
=========================================  ==============  ==============  ==============

Hold cells of p40-32 by where they sit (``build/pnr/6_final_hold_buffers.txt``): psum inputs 914,
other inputs 58, bank inputs 187, between the clocks 133, register to register 217, scan paths
373, outputs none.

At TT, the clock-pin slew that sign-off limits to 60 ps, the worst register pin reads 48.7 ps
(``u_csr.core_csr_rst_n``); at SS, which sign-off does not limit, 233 pins read over 50 ps, the
worst 69.9 ps. On p40-32 the global router's congestion report
(``build/pnr/4_congestion_repair.rpt``) lists 6,916 gcells over the adjusted capacity over the bank
columns (p40-31: 6,928, p40-23: 8,767), and detailed routing closed at the first call every time.
