p40-9: hold padded at the launch side
=====================================

Two sum bits in p40-8 held only 3.2 and 3.8 ps at FF, where a buffer at the end would also slow
the carry chain into the same register.

Fix
---

After the routed repair, every path under 6 ps of hold at the fast corner gets a buffer between its
launching register and its first gate, where setup through that gate pin has at least 40 ps
(``flow/hold_launch.tcl``). Only the paths through that pin are delayed. The new buffers are
placed and routed as an ECO.

Result
------

A trial on the p40-8 database lifted hold at FF from 3.2 to 5.4 ps with two buffers (setup
through their pins 446 and 451 ps), setup unchanged at 9.4 ps and no rule violation. In the
flow run itself, the pass found only the lane 31 path: the port-register pass that ran after it
moved clock pins around lane 29, and hold at FF ended at 3.8 ps on ``g_lane[29]``. The order of
the two passes was then swapped (p40-10), since a moved clock pin changes the hold of the paths
around it.
