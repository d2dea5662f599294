p40-19: hold repair without padding (slew over the limit at sign-off)
=====================================================================

p40-18 with every hold repair asked to mend only the ends under its margin
(``-hold_missed_only``, at the tree, on global routes, in the routed repair and after the
launch-side pass). The first detailed route left 139 violations over bank 5 and the flow stopped
at extraction; detailed routing is now called again from its own wires while violations are left
and their count falls, and the second call closed it.

.. list-table::
   :header-rows: 1

   * - Figure
     - p40-13 (1.0.1)
     - p40-18
     - p40-19
   * - Hold cells after routing
     - 9,934
     - 5,430
     - 1,783
   * - psum inputs / scan paths / register to register
     - 2,566 / 5,828 / 970
     - 1,368 / 1,134 / 2,427
     - 1,118 / 314 / 109
   * - crossings / other inputs / banks / outputs
     - 291 / 172 / 49 / 58
     - 249 / 81 / 169 / 2
     - 155 / 59 / 28 / 0
   * - Placed cells after routing
     - 74,193
     - 71,802
     - 68,318
   * - Setup at SS, sign-off
     - +14.2 ps
     - +8.8 ps
     - +11.6 ps
   * - Hold at SS / TT / FF, sign-off
     - +18.6 / +11.4 / +5.5 ps
     - +31.4 / +16.1 / +4.8 ps
     - +18.2 / +10.0 / +4.1 ps
   * - Port-register spread at SS, flow
     - 17.7 ps
     - 12.5 ps
     - 16.5 ps

Without the padding the ends sit at the flow's margin, so the margin now does all the work. The
gap between the flow's hold and sign-off's (``make port-hold-gap`` on p40-19) stays inside it:
register ends read at most 7.3 ps (SS) and 6.6 ps (FF) better in the flow, against 6 ps of margin
and sign-off's worst of +4.1 ps, and every input end reads worse in the flow at FF (largest gap
-4.3 ps at ``psum_data``, with the 4 ps input margin) and at most 1.7 ps better at SS, where input
hold has 18 ps.

Failing item
------------

``signoff run --only slack,electrical``::

    fail slew/shift/SS: 2 pins over; worst g_lane[37].u_lane.ingress_q[21]$_DFF_P_/D 0.3217 ns
      (at most 0.32), data_port_buffer_2855039/Y 0.3208 ns (at most 0.32)

The net behind the port buffer of a west pin runs about 110 um to lane 37's ingress register. The
repairs left its slew just under 320 ps in the router's reading (314.2 ps at SS, the worst behind
any input pin), and sign-off's extraction reads it 7.5 ps slower. Fix: the slew repair keeps 10%
of each limit in hand (``repair_design -slew_margin 10``) at placement and once more on the
extracted layout after the launch-side hold pass. p40-17 showed that a flat cap of 250 ps costs
some 1,600 hold cells; a margin of 10% acts only on nets near the limit.
