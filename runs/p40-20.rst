p40-20 and p40-21: slew margin after routing (both failed)
==========================================================

The fix of p40-19: the slew repair keeps 10% of each limit in hand. At placement that alone left
the worst slew behind an input pin at 292.6 ps at SS (p40-20, against 314.2 ps in p40-19).

p40-20 also ran ``repair_design -slew_margin 10`` on the extracted layout in the last incremental
step, after the launch-side hold pass. It found 10 nets over the margin and put in 4 buffers,
timed on parasitics that new nets lack until the next extraction. One of them,
``load_slew13519`` (``BUFx3``), went in ahead of a 58 fF wire behind ``psum_data[188]``'s port
buffer, where it gave 323 ps of slew and 212 ps to the next buffer. No setup repair comes after
that step, so the layout ended with -82.8 ps at SS on ``psum_data[188]`` to
``g_lane[5].u_lane.ingress_q[28]``, its one failing end.

p40-21 moved the routed slew repair ahead of the routed timing repair, which extracts again and
mends what new buffers cost. It put in 29 buffers on 28 nets, and the detailed route after it left
293 violations, then 207 and 207 again, over bank 5 ("the count no longer falls"; the router
names the wires over the banks). The run was stopped there.

.. list-table::
   :header-rows: 1

   * - Figure
     - p40-19
     - p40-20
     - p40-21
   * - Worst slew behind an input pin, SS, flow
     - 314.2 ps
     - 292.6 ps before the last step
     - not reached
   * - Setup at SS, flow
     - +7.8 ps
     - -82.8 ps, one end
     - not reached
   * - Router violations left
     - 0
     - 0
     - 207 after three calls, stopped

Both ways of repairing slew after routing disturb a routed layout more than the few nets need.
The fix goes to the cause instead: the port buffer of a data input is a ``BUFx4`` where its
farthest load lies over 60 um from the pin (at the first placement), a ``BUFx2`` elsewhere, and
the slew repair keeps its 10% margin at placement only (p40-22).
