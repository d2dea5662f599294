p40-18: the delay cells with the two guards after routing, and the router's hold padding
========================================================================================

p40-16 (delay cells) with the guards of p40-15 and p40-17: hold buffers come off paths that miss
setup after the routed repair, and hold is repaired once more after the launch-side pass. No slew
cap.

.. list-table::
   :header-rows: 1

   * - Figure
     - p40-16
     - p40-18
   * - Hold cells after routing
     - 4,745
     - 5,430
   * - Placed cells after routing
     - 71,117
     - 71,802
   * - Setup at SS, flow / sign-off
     - +9.5 / +8.0 ps
     - +8.7 / +8.8 ps
   * - Hold at FF, flow / sign-off
     - +6.8 / +4.8 ps
     - +6.8 / +4.8 ps
   * - Hold buffers taken off paths that miss setup
     - (no such pass)
     - none needed

The last hold repair found no end under its margin and still added 685 cells. The router's hold
repair pads every end that meets the margin by less than it deems safe "for coupling and
variation" (RSZ-9495: 910 ends, up to 0.6% of the area), on top of the margin asked for, and it
does so in every call: at the tree, on global routes, in each round of the routed repair. The
flow's margin of 6 ps (10 ps at the inputs) was set from sign-off's own reading of the same ends
(``runs/p40-14.rst``), so the padding buys nothing that sign-off counts. The next trial turns it off.
