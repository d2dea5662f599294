p40-22: port buffers sized by their wire (slew over the limit at sign-off)
==========================================================================

p40-19 with the fix of p40-20 and p40-21: a data input's port buffer is a ``BUFx4`` where its
farthest load lies over 60 um from the pin at the first placement (840 pins) and a ``BUFx2``
elsewhere (511), and the placement's slew repair keeps 10% of each limit in hand.

.. list-table::
   :header-rows: 1

   * - Figure
     - p40-19
     - p40-22
   * - Worst slew behind an input pin, SS, flow
     - 314.2 ps
     - 297.3 ps
   * - Hold cells after routing (delay cells among them)
     - 1,783
     - 2,856 (810)
   * - psum inputs / scan paths / register to register
     - 1,118 / 314 / 109
     - 1,657 / 279 / 404
   * - Placed cells after routing
     - 68,318
     - 69,216
   * - Setup at SS, flow / sign-off
     - +7.8 / +11.6 ps
     - +6.9 / +11.2 ps
   * - Hold at FF, flow / sign-off
     - +6.0 / +4.1 ps
     - +6.1 / +3.4 ps

The stronger port buffers cost 539 hold cells at the psum inputs, where sharper edges arrive
sooner.

Failing item
------------

``signoff run --only slack,electrical``::

    fail slew/func/SS: 4 pins over; worst _067093_/B2 0.3318 ns (at most 0.32), _072353_/A 0.3318 ns
      (at most 0.32)

The net is ``_005848_``, the QN output of ``u_drain.g_pair[8].g_lane[0].u_drain_lane.data_q[15]``
(an ``SDFHx1``) at x = 35.9 um, which runs 60 um east to an inverter and an OA22 of the drain logic;
its scan load sits next to the flop. The flow's routed repair read it under 320 ps and left it;
sign-off's extraction reads it 12 ps over. Like the port-buffer wire of p40-19, the miss is the two
extractions' difference on a long net near the limit, so the flow now holds every slew to 300 ps
in its own constraints (``constraints/acb_flow.sdc``), and the routed repair mends what its own
extraction reads over that.
