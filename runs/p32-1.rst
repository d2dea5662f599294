p32-1: first placement and the lane count
=========================================

The first synthesis ran at the planned 32 lanes with the real clock, scan-ready flops, the instantiated
clock gates and every register kept. The netlist was placed once on the L floorplan derived from its
area, and then routed to check that the floorplan is sound.

.. list-table::
   :header-rows: 1

   * - Figure
     - 32 lanes
     - 40 lanes
   * - Synthesized standard cells
     - 47,390
     - 58,190
   * - Flops
     - 16,817
     - 20,815
   * - Synthesized area (with banks)
     - 12,374 um2
     - 15,348 um2
   * - Placed standard cells, taps and fill excluded
     - 50,657
     - about 62,800 (trial)
   * - Die (bounding box)
     - 210.6 x 141.5 um
     - 252.7 x 145.8 um
   * - Placed WNS, slow corner, ideal clocks
     - +31.7 ps
     - +29.5 ps (trial)

Placement added buffers and repair cells (about 2,000 at 32 lanes) on top of the synthesized count,
so the placed count is the figure that the lane rule reads. The rule asks for the multiple of four
from 20 to 40 whose placed count comes nearest 80,000. Cells grow with the lanes at about 1,520 a
lane, so no allowed value reaches 80,000 and 40, the top of the range, comes nearest. LANES was set
to 40. The block then holds about 63,000 placed cells before the clock tree and hold repair, and about
74,000 after routing (p40-5). Nothing was padded or cut to reach the planned size.

At 32 lanes the worst placed paths of each kind had positive slack on ideal clocks (ps): forwarding
loop 38.0, first fold stage 51.0, second fold stage 38.2, ingress to a south-leg slice 132.2, drain
outputs 153.2, ``drain_ready`` 89.2, ``clk`` to ``csr_clk`` 128.2 and back 149.9. No RTL change was
needed for placed timing.

At 40 lanes, on the final floorplan and grid of p40-6, the placed design reads (ps, slow corner, ideal
clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Kind
     - Slack
     - Worst path
   * - Forwarding loop
     - 35.6
     - ``g_lane[17].u_lane.result_q`` to itself
   * - Fold, pair sums
     - 40.5
     - ``g_pair[1].u_fold.pair_fold_q`` to ``pair_q``
   * - Fold, sum of four
     - 33.3
     - ``g_pair[0].u_fold.pair_q`` to ``g_lane[0].u_lane.addend_q``
   * - Ingress to the farthest slice
     - 57.3
     - ``psum_data[110]`` to ``g_lane[3].u_lane.ingress_q``, a south-leg slice
   * - Drain outputs
     - 146.6
     - ``u_drain.g_pair[0].out_q`` to ``drain_data[49]``
   * - ``drain_ready``
     - 91.9
     - ``drain_ready`` to ``u_drain.left_q``
   * - ``clk`` to ``csr_clk``
     - 114.6
     - the scan lockup latch to an SI pin of ``u_csr``
   * - ``csr_clk`` to ``clk``
     - 102.5
     - ``u_csr.write_word`` to ``u_csr.beat_errors``

The report is ``make place-timing`` (``flow/timing_report.tcl``); 63,140 cells were placed, of them
20,815 flops and 2,591 buffers, with 6,430 taps on top.
