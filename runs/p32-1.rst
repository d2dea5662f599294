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
