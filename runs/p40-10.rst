p40-10: the closing layout
==========================

The port-register pass now runs before the launch-side hold pass, so the hold pass sees the
clocks as they stay. Nothing else changed from p40-9. The floorplan, placement and tree are those
of p40-8, which the flow rebuilt bit for bit from the same scripts.

Result
------

Flow figures, one corner a session with the functional constraints as sign-off reads them
(``build/pnr/6_final_SS.txt`` and its TT and FF neighbours):

.. list-table::
   :header-rows: 1

   * - Figure
     - p40-6
     - p40-10
   * - Port-register spread, SS / TT / FF
     - 44.6 / 38.3 / 34.3 ps
     - 17.7 / 13.3 / 12.8 ps
   * - Setup, SS
     - +0.7 ps
     - +9.4 ps
   * - Hold, SS / TT / FF
     - 20.2 / 9.4 / 4.1 ps
     - 10.6 / 10.5 / 6.2 ps
   * - Placed cells
     - 74,515
     - 74,192

Both hold ends of p40-8 took a launch-side buffer (``_083743_/A`` and ``_083417_/A``, setup
through them 451 and 447 ps). The nearest hold ends are now psum inputs at 6.6 ps (FF).

What limits setup
-----------------

The worst setup paths at SS are inside the lanes, not at the drain pins:

.. list-table::
   :header-rows: 1

   * - Kind of path
     - Worst slack at SS
     - Path
   * - Sum of four into the lane's addend
     - +9.4 ps
     - ``g_pair[2].u_fold.pair_q[2][0]`` to ``g_lane[8].u_lane.addend_q[31]``
   * - Accumulate loop
     - +14.8 ps
     - ``g_lane[2].u_lane.result_q[0]`` to ``g_lane[2].u_lane.result_q[31]``
   * - Ingress
     - +25.9 ps (p40-7)
     - ``psum_data[204]`` to ``g_lane[6].u_lane.ingress_q[12]``
   * - Drain outputs
     - +72.4 ps
     - ``u_drain.g_pair[7].out_q[0]`` to ``drain_data[896]``

Both inner paths are about 16 gates of carry logic (full adders and OA331 carry cells) between
registers that sit a few microns apart, so logic depth limits them, not distance. The drain
outputs keep 72 ps, so neither the drain pin order nor where the drain registers sit limits the
block, and the M5 straps of p40-6 cost the data paths nothing that shows. The straps did cost
the clock tree, as p40-7 describes. In so-2 the worst SS paths were the same accumulate loop
(forward select to ``result_q[31]`` in lanes 39, 5, 9, 4 and 30), at +5.8 to +7.7 ps.

Hold buffers
------------

The tree, routing and repair take the 63,140 placed cells to 74,192. Of those, 9,934 are hold
buffers (``flow/hold_buffers.tcl``, in ``build/pnr/6_final_hold_buffers.txt``), all RVT but
one, since the repairs take the cheapest buffer that mends each end:

.. list-table::
   :header-rows: 1

   * - Where
     - Buffers
     - Cause
   * - Scan paths (to SI pins, scan outputs and lockup latches)
     - 5,828
     - the flow
   * - psum inputs
     - 2,566
     - the interface
   * - Other inputs
     - 172
     - the interface
   * - Outputs
     - 58
     - the interface
   * - Between the two clocks
     - 291
     - the interface
   * - Register to register, one clock
     - 970
     - the flow
   * - Bank inputs
     - 49
     - the bank's 50 ps hold
   * - Bank outputs
     - 0
     -

The interface sets a minimum input and output delay of 0 at the registers' mean clock arrival,
with 5% OCV and 8 ps of hold uncertainty, and 28 ps between clk and csr_clk for the 20 ps that the
ports may differ. An ingress register clocked 10 to 20 ps after the mean therefore needs about two
BUFx2 on its bit. These stay.

The flow causes the rest. Scan chains are stitched by place after global placement, before the
tree, and a Q-to-SI link has no logic, so every link whose two flops hang on leaves a few ps apart
needs a buffer; that is 28% of the 20,815 links. Shift runs at 100 MHz, so setup allows a cut:
stitching again after the tree, leaf by leaf, would remove most of them. It is not done in this
layout. The bank clocks run 40 ps ahead of the registers on purpose: they cost no hold buffer at
the bank outputs and keep the bank inputs at 49, against 11,251 in p40-3, where the banks had a
tree of their own. The register-to-register buffers follow the skew between gated branches, such
as the result registers clocked 34 ps after the addend registers, and the 6 ps margin.

Sign-off on this layout
-----------------------

``signoff run --only slack,clocks`` on the p40-10 files (a copy of ``signoff/acb.toml`` with
``[files]`` pointed at them) passed every timing item, and failed only because the two pending
rows of so-2 no longer had a miss under them::

    PASS  slack        36 of 36 items passed, 581 s
    FAIL  clocks       16 of 18 items passed, 2868 s
            fail pending/port_skew/func/SS/clk: nothing fails under the pending row ...: remove the row
            fail pending/port_skew/func/TT/clk: nothing fails under the pending row ...: remove the row
    figures: setup_slack_ns=0.014213 hold_slack_ns=0.004248 port_skew_ns=0.018796

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - so-2 (p40-6)
     - p40-10
   * - Port-register spread, worst corner
     - 39.7 ps (SS)
     - 18.8 ps
   * - Setup, SS
     - +5.8 ps
     - +14.2 ps
   * - Hold, SS / TT / FF
     - 14.6 / 9.6 / 3.7 ps
     - 4.2 / 11.4 / 5.5 ps

The SS hold end is ``scan_in[1]`` straight into the SI pin of ``g_lane[14].u_lane.result_q[30]``,
a port path with no gate. Sign-off takes the port budgets from a reference register about 20 ps
ahead of the mean at SS, and the flow's own session from another one, so the flow read 10.6 ps
there. The closest register-to-register hold ends are 5.9 ps at FF and 11.5 ps at TT. Both pending
rows are removed.
