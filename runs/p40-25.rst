p40-25 and p40-26: two attempts at the power that were stopped
==============================================================

Release 1.1 is to bring the power at the workload below 1.0.1's 108.1 mW (TT, sign-off's power
check). p40-23 read 111.5 mW. By sign-off's report by instance (``make power-split``,
``flow/power_split.py``), the hold cells fell from 2.53 to 0.36 mW against 1.0.1, but the port
buffers at the input pins now carry 3.85 mW, 3.16 mW of it the switching of the long input wires
behind them, which the top's drivers carried before; the clock tree rose from 11.75 to 12.46 mW and
the other logic from 13.21 to 14.03 mW.

p40-25: power recovery in the tree stage's repair
-------------------------------------------------

p40-24 with one more call after the tree stage's setup repair: ``repair_timing -recover_power 100
-setup_margin 20``, which is to give the setup slack over 20 ps to smaller and higher-threshold
cells. In the log (``build/pnr/3_cts.log``) the call ran as a setup repair with the 20 ps margin and
changed no cell for power (its rows show no resize), and the hold repair after it added 1,163
buffers where p40-24's added 1,168. Stopped during routing; nothing to adopt. The routed
threshold swap (``flow/vt_recover.tcl``, p40-24 and p40-27) does the same job with its own rules.

p40-26: double spacing on the long input wires
----------------------------------------------

p40-24 with a non-default rule of twice the minimum spacing on M2 to M7
(``create_ndr``/``assign_ndr``) on every net that a data port buffer drives over more than 40 um
(half-perimeter of its pins), 923 nets, to take the coupling out of the 3.16 mW of input-wire
switching. The global router dropped the rule on 870 of the 923 nets to relieve congestion (its message is
quoted in ``tools/README.rst``), over the bank columns where global routing already runs over its
adjusted capacity.
With the rule left on 53 nets the power could not move by more than a few tenths of a mW; stopped
before detailed routing, not adopted.

What limits the power
---------------------

With every cell that has an RVT twin swapped, which timing does not allow, p40-23 would read about
108.4 mW (``runs/p40-24.rst``). The 3.16 mW of input-wire switching now charged to the block's port
buffers is the whole gap to 1.0.1's figure: counted as 1.0.1 counted it, with the top's drivers
charging those wires, p40-23 reads 108.35 mW and a layout with the routed threshold swap less.
