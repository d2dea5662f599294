g2: 1.1's outline, and repairs that may spend area on period
=============================================================

g2 gave the floorplan 1.1's outline instead of one derived from the netlist, timed ``csr_rst_n``
and ``irq`` against ``clk`` (their 303 ps is 50% of its period), and let the repairs price 1% of
the period at up to 10% of area and close every end in reach.

The route stage first stopped in the removal of hold buffers from paths that miss setup: two
paths shared a hold buffer, and the second path, read after the buffer had gone, named a deleted
pin (STA-0104). The removal now reads every path before it deletes anything. Run again from the
tree, the route closed in three calls of the detailed router (224, 189, then 0 violations).

=========================================  ==============  ==============
Figure                                     g1              g2
=========================================  ==============  ==============
Setup at SS, flow / functional             -65.3 / -65.3   -26.0 / -0.0
Setup at SS, sign-off ``slack``            not run         +0.9 ps
Hold at FF, functional / sign-off          +3.5 / not run  -0.7 / +0.3 ps
Gcells over the adjusted capacity          7,944           8,912
Cells after routing                        70,353          70,911
=========================================  ==============  ==============

Sign-off's ``slack`` and ``electrical`` passed, but only just: every one of its worst ends was an
input into a clock-gate enable, ``drain_ready`` into the drain's entry gates (+1.3 ps) and
``csr_rst_n`` into the CSR block's (+0.9 ps). The gates see the clock about 160 ps before the port
registers' mean arrival, from which the budgets count. Its ``frozen`` check failed on one pin:
``drain_data[389]`` one track west of 1.1's, because the given outline's 252.72 um is a hair off
the 252.72000000000003 um that the floorplan's snap gives, and that pin sits halfway between two
tracks. The given outline is now snapped the same way. A whole sign-off of g2 (``-j 4``) ran
for the checks that do not depend on the layout's last ps; its lines are in the release record.
