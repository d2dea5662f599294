p40-23: the closing layout of release 1.1
=========================================

p40-22 with every slew held to 300 ps in the flow's constraints, so the routed repair mends long
nets near the kit's limit on its own extraction. Nothing else changed. This is the layout of
release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - p40-13 (1.0.1)
     - p40-22
     - p40-23
   * - Hold cells after routing
     - 9,934
     - 2,856
     - 1,496
   * - of them delay cells (HB1 / HB2 / HB3 / HB4)
     - none
     - 810
     - 1,380 (568 / 289 / 265 / 258)
   * - psum inputs / other inputs
     - 2,566 / 172
     - 1,657 / 142
     - 788 / 58
   * - scan paths / register to register
     - 5,828 / 970
     - 279 / 404
     - 321 / 142
   * - crossings / banks / outputs
     - 291 / 49 / 58
     - 271 / 48 / 55
     - 144 / 43 / 0
   * - Placed cells after routing, spare cells included
     - 74,193
     - 69,216
     - 67,980
   * - Scan links that capture later than they launch, FF, after the tree
     - 10,541 (p40-14's count before the reorder)
     - 981
     - 941
   * - Worst slew at an input pin / behind its buffer, SS, flow
     - 236.4 ps (``psum_data[269]``, no buffer) / 284.3 ps
     - 25.9 / 297.3 ps
     - 33.9 / 289.5 ps
   * - Setup at SS, flow / sign-off
     - +9.4 / +14.2 ps
     - +6.9 / +11.2 ps
     - +11.8 / +14.1 ps
   * - Hold at FF, flow / sign-off
     - +6.2 / +5.5 ps
     - +4.6 / +3.4 ps
     - +6.2 / +5.0 ps
   * - Port-register spread at SS / TT / FF, flow
     - 17.7 / 13.3 / 12.8 ps
     - 21.2 / 13.5 / 12.1 ps
     - 17.9 / 13.4 / 11.4 ps
   * - Sign-off ``slack`` and ``electrical``
     - pass
     - electrical failed
     - pass

Flow figures from the corner sessions (``build/pnr/6_final_SS.txt`` and its neighbours) and
``build/pnr/6_final_hold_buffers.txt``; p40-13's slews from the same corner report run on its
database. Sign-off figures from ``signoff run --only slack,electrical`` on each layout; the
release run of 1.1 gives the rest (``runs/release-1.1.rst``).

Of the 2,566 hold buffers at the psum inputs of p40-13, 1,778 are gone: the port buffer's own
delay and the delay cells, which pad by tens of ps in one cell, replace them, after paying for the
4 ps input margin. The rest stay: an ingress register clocked after the reference register needs
that difference in delay, which the interface's zero minimum input delay sets.

The global router's congestion report (``build/pnr/4_congestion_repair.rpt``) lists 8,767 gcells
over the adjusted capacity by 11,763 tracks, all with free tracks, as before over the bank columns.
Detailed routing closes at the first call of every step.
