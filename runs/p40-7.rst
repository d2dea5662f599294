p40-7: port registers brought back to their mean
================================================

The whole sign-off so-2 failed the port-register skew on the p40-6 layout (39.7 ps at SS and 35.1 ps
at TT, against 33.3 ps). This run moves the late registers in the routed layout and prints the
spread at every stage of the flow.

Cause
-----

We printed the clock arrival of the 2,618 registers on port paths at each stage of p40-6, with the
flow's own parasitics (``flow/port_skew.tcl``, midway between early and late arrival, as the port
budgets count):

.. list-table::
   :header-rows: 1

   * - p40-6 stage
     - Mean, slow
     - Spread, slow
     - Spread, fast
   * - Clock tree, placement estimate
     - 264.6 ps
     - 20.9 ps
     - 12.0 ps
   * - Global route
     - 303.3 ps
     - 66.4 ps
     - 54.9 ps
   * - Final, extracted
     - 277.1 ps
     - 44.6 ps
     - 34.3 ps

The tree was balanced when it was built. The late registers (``u_layer.s1_valid``,
``u_csr.core_csr_rst_n``, ``u_layer.unfinished[*]``, ``u_drain.result_dropped_q`` and two
``shifted_q`` bits of drain pair 3) hang on one branch of five buffers whose upper nets run 35 um
and 280 um. As routed, those nets went to M6 and M7 around the dense M5 straps, and 40% of all
clock wire ended on M2 and M3. The estimate at the tree takes M5 for every clock wire. The branch
gained 50 ps from the tree to the final layout, the ingress columns 15 ps. A layout with fewer M5
straps had read 22.9 ps at sign-off (p40-5), but those straps hold the static drop at 1.4%.

Fix
---

Once the layout is routed and extracted, each port register more than 15 ps from the mean at
either corner moves to the clock net, below the same clock gate and within 30 um, whose nearest
load sees the clock closest to the mean at both corners. The moved pins are routed again. This
runs twice before the routed repair and once after it. Seventeen clock pins moved, all within
the flow's rule check (0 violations). Registers that only a clock gate of their own serves stay
put, so the ingress columns of lanes 29 to 31 remain about 20 ps late.

The hold repair now aims 6 ps past zero (it was 3), and the routed repair aims 5 ps of setup
past zero, for the margins that the 16 copies need at the top.

Result
------

Flow figures, extracted with the platform's rules. Sign-off reads the spread about 10% lower.

.. list-table::
   :header-rows: 1

   * - Figure
     - p40-6
     - p40-7
   * - Port-register spread, SS / TT / FF
     - 44.6 / 38.3 / 34.3 ps
     - 21.9 / 16.5 / 13.2 ps
   * - Setup, slow
     - +0.7 ps
     - -1.2 ps
   * - Hold, fast
     - +4.1 ps
     - +4.9 ps
   * - Placed cells
     - 74,515
     - 74,003

The skew is closed with room. Setup got worse: the worst slow path now ends at
``g_lane[28].u_lane.addend_q[30]`` through a hold buffer (``hold17793``, BUFx2, 40 ps) that the
hold repair placed on the path's shared end, where a short path from the same gate needed it.
Hold repair may use all setup slack above zero, so the larger hold margin moved buffers onto
long paths. p40-8 takes that up.
