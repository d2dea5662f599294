p40-15: spare cells, and a sum bit left 45 ps short (failed)
=============================================================

p40-14 with 40 groups of 18 spare cells (720 in all) added after the scan stitch
(``flow/spares.tcl``), and nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - p40-14
     - p40-15
   * - Spare cells
     - none
     - 720, 80 of them flops on ``clk`` leaves
   * - Scan links that capture later than they launch, FF
     - 935
     - 955
   * - Hold buffers after routing
     - 6,064
     - 6,033
   * - Placed cells after routing
     - 71,927
     - 73,008
   * - Setup at SS, flow
     - +6.1 ps
     - -44.9 ps, one end
   * - Hold at FF, flow
     - +8.1 ps
     - +6.4 ps

``signoff run --only logic`` on an earlier layout with the same spare cells passed (size,
structure, crossings, equiv and rtl): tied inputs and open outputs raise no structure item, so the
spares need no ``[[allow]]``.

Failing path
------------

``g_pair[5].u_forward.select_s5_q[1]`` to ``g_lane[21].u_lane.result_q[30]``, the accumulate
loop's sum bit at SS, -44.9 ps. The path ends in two hold buffers, ``hold13706`` and
``hold13707`` (73 ps together), which the hold repair on global routes put in (they are in
``4_global_route.def``, not in ``3_cts.def``). The repair keeps 5 ps of setup, but read it from
global routes, whose setup figures swing from run to run (WNS -22 to -235 ps before repair at that
stage in these trials) and come back after extraction. The routed repair only resizes on such an
end, and the launch-side hold pass acts on hold ends, not setup ends, so the miss stayed.

The spare cells did not cause the miss; they moved the placement enough that a sum bit took its
hold buffers at the wrong time. The flow needs a step that takes hold buffers off a path that
misses setup after routing, and pads the short path at its launch side instead.

Fix
---

``setup_path_hold_buffers`` in ``flow/hold_launch.tcl``: on the extracted layout, after the routed
repair and the last port pass, every hold buffer on a path with negative setup slack at SS is taken
out, the changed nets are routed, and the launch-side hold pass that follows pads the short paths
again. It did nothing in the runs after this one, where no such path was left.
