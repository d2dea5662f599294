p40-1: first layout at 40 lanes
===============================

The flow that routed 32 lanes was run unchanged at 40 lanes (20 banks, 58,210 synthesized cells).
It placed 62,935 cells and routed with no overflow and no router violation. The global router
counted 7,542 edges over its adjusted capacity, all with real tracks free. The floorplan and slice
checks passed. The flow repaired the slow corner only, and sign-off's timing group was run on the
routed DEF to see what that leaves.

Findings
--------

Hold at the fast corner failed on 789 endpoints. The worst are the banks' address inputs, which need
50 ps of hold at every corner, while the flow never timed the fast libraries::

    fail hold/func/FF: -0.01978 ns (at least 0), g_pair[9].u_forward.s2_row_q[4]$_DFF_P_/QN to
         g_bank[19].u_bank.u_bank/raddr_in[4]; 789 of 43406 endpoints miss, by 3.424 ns in all

Setup missed by 10.5 ps on three drain paths. The last repair ran on global-route estimates, which
read 19 ps more slack than extraction of the detailed routes gives::

    fail setup/func/SS: -0.010515 ns (at least 0), g_lane[23].u_lane.result_q[15]$_DFF_P_/QN to
         u_drain.g_pair[5].g_lane[3].u_drain_lane.round_up_q$_DFF_P_/D; 3 of 43406 endpoints miss

Nine control inputs drive gates with no buffer between::

    fail port_buffers: 9 ports meet logic with no buffer or pad between: axil_arvalid,
         axil_awvalid, axil_bready, axil_wvalid, drain_ready and 4 more

Fixes
-----

Every stage now reads the slow and the fast libraries as two corners, so the clock tree and
routing repairs mend hold at both, bank inputs included (p40-2). The routed design is repaired
once more on extracted parasitics, and global-route estimates follow the platform's extraction
rules. The control inputs get a buffer after the first placement (p40-3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Routed, extracted
     - Sign-off
   * - Setup WNS, slow
     - -3.1 ps
     - -22.7 ps
     - -10.5 ps (3 endpoints)
   * - Hold WNS, fast
     - not timed
     - -21.0 ps
     - -19.8 ps (789 endpoints)
   * - Router violations
     -
     - 0
     -
   * - Cells after routing
     -
     - 67,463
     -

The clocks, constraint and exception checks of the same run passed (clock skew 41.9 ps, port skew
17.1 ps, clock slew 35.8 ps).
