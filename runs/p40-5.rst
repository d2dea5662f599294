p40-5: hold margin, and the layout for sign-off
===============================================

p40-2 missed hold at sign-off by 0.3 ps at one end, because sign-off extracts the wires itself and
reads the closest ends a little worse than the router does. Every hold repair (after the clock tree,
at global route and on the routed design) now aims 3 ps past zero at both corners. Nothing else
changed from p40-4, and the placement came out the same.

The routed design started at -26.3 ps of setup on extraction, and the routed repair closed it in two
rounds:

.. list-table::
   :header-rows: 1

   * - Routed repair
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - Before
     - -26.3 ps
     - -106.8 ps
     - 3.0 ps
   * - Round 1
     - -27.7 ps
     - -27.7 ps
     - 5.9 ps
   * - Round 2
     - 7.9 ps
     - 0.0 ps
     - 5.9 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, extracted
     - Sign-off
   * - Setup WNS, slow (SS)
     - 7.9 ps
     - 13.0 ps
   * - Setup WNS, typical (TT)
     -
     - 93.2 ps
   * - Hold WNS, slow (SS)
     - 19.1 ps
     - 18.6 ps
   * - Hold WNS, typical (TT)
     -
     - 10.2 ps
   * - Hold WNS, fast (FF)
     - 5.9 ps
     - 4.9 ps
   * - Router violations
     - 0
     - 0
   * - Placed cells
     - 74,273
     - 74,273
   * - Utilization of the core box
     -
     - 51.5 %

Sign-off passed the slack (36 items, func and shift at SS, TT and FF), electrical (13), clocks
(skew 42.9 ps, port skew 22.9 ps, clock slew 36.1 ps), sdc, constrained, exceptions, placement,
macros, grid and routing checks on this layout, with antenna not applicable. Its drc and lvs checks
also passed on the merged GDS (no marker beyond the 41,250 that stock blocks show, and the bank as a
black box with its LEF pins). The setup figures at the slow corner rest on the bank's typical view
with a 10 % derate, so they are estimates for the paths that touch a bank.

Open
----

The setup repair at global route is taken back in this run as in p40-4 (WNS -51.7 ps on the
global-route estimate at 14 endpoints, the worst at
``u_drain.g_pair[3].g_lane[2].u_drain_lane.round_up_q``), and timing closes only in the routed
repair. The psum inputs carry most of the 10,044 hold buffers (7,863 at the clock tree and 2,181
after it).
