p40-2: both corners in every repair
===================================

Every stage of the flow now reads the slow (SS) and the fast (FF) libraries of all three threshold
voltages as two corners, with the bank's typical view at both. The clock tree and global-route
repairs therefore fix hold at the fast corner as well, the banks' 50 ps input hold among it. After
detailed routing the router repairs setup, hold and limits once more on extracted parasitics and
routes the changes. The new final stage adds fillers, checks placement and routing rules, writes
``6_final.odb``, ``6_final.def`` and the merged GDS, and reports timing at both corners from the
platform's extraction rules.

The first try of the final stage stopped at the fillers, which were named for LVT only. Each threshold
voltage needs fillers of its own implant, so the final stage now names the fillers of all three.

Results
-------

The two corners took 4,805 hold buffers at the clock tree and 2,704 after it, and the routed design
has 4,780 cells more than p40-1. Sign-off's slack check agreed with the flow to a fraction of a
picosecond::

    fail hold/func/FF: -0.000338 ns (at least 0), g_lane[33].u_lane.forward_s7_q[9]$_DFF_P_/QN to
         g_pair[8].u_forward.select_read_q[1]$_DFF_P_/SI; 1 of 43406 endpoints miss

The placement, macro, grid and routing checks of sign-off passed on this layout, and antenna was not
applicable (the kit has no antenna rules).

.. list-table::
   :header-rows: 1

   * - Figure
     - p40-1
     - p40-2
   * - Setup WNS, slow, extracted
     - -22.7 ps
     - 1.6 ps
   * - Hold WNS, fast, extracted
     - -21.0 ps
     - 0.0 ps
   * - Sign-off setup, SS
     - -10.5 ps
     - met
   * - Sign-off hold, FF
     - -19.8 ps (789 endpoints)
     - -0.3 ps (1 endpoint)
   * - Cells after routing
     - 67,463
     - 72,243

The electrical, clock and constraint checks were not run on this layout. The one hold miss led to a
3 ps hold margin in the repairs (p40-5).
