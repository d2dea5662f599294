p40-6: supply grid for the static drop
======================================

The p40-5 layout failed the static drop check on both rails, at more than twice the
specification's 3%::

    fail drop/VDD: 7.2777 % (at most 3), 50.9 mV at g_lane[22].u_lane.result_q[26] (99.873, 51.03)
    fail drop/VSS: 6.8023 % (at most 3), 47.6 mV
    note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 12 pin shapes on M9

Cause
-----

The worst cell sat 0.2 um from a VDD pin strap, so the drop was not in the mesh but on the way
down from it. We repeated the sign-off's analysis on the p40-5 database with one group of layers
made ideal at a time, and the worst drop fell by these amounts:

.. list-table::
   :header-rows: 1

   * - Made ideal
     - Worst drop falls by
   * - M1 and M2 rails
     - 14.6 mV
   * - Vias and pads from M2 to M5
     - 5.3 mV
   * - M5 straps
     - 10.9 mV
   * - M6 straps
     - 7.9 mV
   * - M7 straps
     - 5.4 mV
   * - M8 straps
     - 3.5 mV

The rails stop at the halo of every bank, and the core M5 straps are taken out over each bank
and its halo. A row between two bank columns (about 17 um of logic) was therefore fed by one
or two M5 straps at the 10.8 um pitch, while the result registers of each slice sit at the far
end of that row, next to their bank. Their current ran up to 10 um along 18 nm rails before it
reached a strap. The drop repeats with the bank rows, which is the 36 um period in the map.
A denser M8/M9 mesh alone moved the worst drop only from 50.9 to 49.3 mV.

Fix
---

The M5 straps now stand at 3.6 um and the M7 straps at 10.8 um, so every row reaches a strap
within a few microns of the bank halo and M6 reaches M7 twice as often. M8 (5.4 um) and M9
(10.8 um) carry no signals and were made denser as well, which gives 23 pin straps for each
rail. M6, the widths and the via cut pitches are unchanged, and M6 still crosses every bank at
10.8 um.

We compared grids by the sign-off's own analysis on the p40-5 database with the grid rebuilt
(pitches in um):

.. list-table::
   :header-rows: 1

   * - M5
     - M6
     - M7
     - M8
     - M9
     - Worst VDD drop
   * - 10.8
     - 10.8
     - 21.6
     - 21.6
     - 21.6
     - 50.9 mV (7.28 %)
   * - 10.8
     - 10.8
     - 21.6
     - 5.4
     - 10.8
     - 49.3 mV (7.04 %)
   * - 10.8
     - 10.8
     - 10.8
     - 5.4
     - 10.8
     - 41.7 mV (5.96 %)
   * - 5.4
     - 10.8
     - 21.6
     - 5.4
     - 10.8
     - 17.5 mV (2.49 %)
   * - 3.6
     - 10.8
     - 21.6
     - 5.4
     - 10.8
     - 14.0 mV (2.00 %)
   * - 5.4
     - 10.8
     - 10.8
     - 5.4
     - 10.8
     - 13.4 mV (1.91 %)
   * - 3.6
     - 10.8
     - 10.8
     - 5.4
     - 10.8
     - 9.4 mV (1.34 %)

The last row was taken. The kit's stock grid puts M5 at 5.4 um and its grid for hardened blocks at
2.16 um, so 3.6 um is within what the kit itself uses.

Results
-------

The whole layout was rerun with the new grid (5.3 minutes from floorplan to GDS on 8 threads)
and checked by sign-off for power, ir, grid, routing and drc::

    PASS  grid         7 of 7 items passed, 156 s
    PASS  power        4 of 4 items passed, 618 s
    PASS  routing      6 of 6 items passed, 669 s
    PASS  ir           2 of 2 items passed, 878 s
            note: static, with ideal supplies: VDD over its 23 pin shapes on M9; VSS over its 23 pin shapes on M9
    PASS  drc          3 of 3 items passed, 1073 s
    figures: wire_length_um=7.1668e+05 power_mw=108.32

.. list-table::
   :header-rows: 1

   * - Figure
     - p40-5
     - p40-6
   * - Worst drop, VDD
     - 50.9 mV (7.28 %)
     - 9.6 mV (1.38 %)
   * - Worst drop, VSS
     - 47.6 mV (6.80 %)
     - 9.6 mV (1.37 %)
   * - Power (TT)
     - 109 mW
     - 108.3 mW
   * - Setup WNS, slow (SS), flow
     - 7.9 ps
     - 0.7 ps
   * - Hold WNS, slow (SS), flow
     - 19.1 ps
     - 20.2 ps
   * - Hold WNS, fast (FF), flow
     - 5.9 ps
     - 4.1 ps
   * - Router violations
     - 0
     - 0
   * - Signal wire length
     - 694,426 um
     - 716,679 um
   * - Signal wire on M5, M7
     - 99,771 and 50,422 um
     - 108,771 and 59,827 um
   * - Placed cells
     - 74,273
     - 74,515

The worst cells are now at the east edge of bank 7's halo (9.6 mV at (30.21, 12.69)), and no
20 um tile of the layout peaks above 10 mV.

Open
----

Setup at the slow corner closed with only 0.7 ps in the flow. The routed design started at
-9.7 ps on extraction (-26.3 ps in p40-5), and the routed repair stopped at 0.6 ps. The slack,
clock and electrical checks of sign-off were not run on this layout, and neither were lvs and
antenna. The drc check ran on 78 of 390 windows. Its markers in the rules that stock blocks
also break rose from about 55,000 to 114,000 in those windows, mostly in the via enclosure
rules V7.M8.AUX.2 and V4.M5.AUX.2, which follow the number of supply vias.

The router warns (PDN-0257) on 14 rails along the top or bottom edge of a bank, which have no
via up for 14 um because the M5 straps stop at the bank. Their cells are fed from both ends and
read at most 9.1 mV of drop, inside the worst figure above. All 14 are on VDD.
