p40-4: bank clocks levelled ahead of the registers
==================================================

The bank clock buffers now start on the input net of the nearest leaf, as before, and are then
moved one tree level up or down until each bank sees the clock within 25 ps of a target 40 ps
before the mean arrival at the core registers. The buffer is a BUFx12f in place of a BUFx8, which
drives the 50 fF of the two clock pins with less delay and slew. The input buffers are BUFx12f too.

Two passes moved 26 buffers, and the third found all banks in the window::

    bank clocks: pass 0, target 256.0 ps, 20 moved
    bank clocks: pass 1, target 253.6 ps, 6 moved
    bank clocks: pass 2, target 254.3 ps, 0 moved

The bank clocks now arrive between 229.6 and 270.8 ps at the slow corner, against 205.9 to 345.5 ps
in p40-3, and the tree's estimated skew fell from 132.7 to 86.2 ps. What remains of it is the early
side of the banks, which is intended.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - p40-3
     - p40-4
   * - Hold buffers, clock tree stage
     - 11,251
     - 6,374
   * - Hold buffers, routing stage
     - 2,853
     - 2,262
   * - Setup WNS, slow, extracted
     - -4.0 ps
     - 11.2 ps
   * - Hold WNS, fast, extracted
     - 0.6 ps
     - 0.8 ps
   * - Cells after routing
     - 78,865
     - 72,859

Sign-off's slack and electrical checks passed on this layout (36 and 13 items), the input buffers
included. Most of the hold buffers that remain sit on the 1,280 psum inputs: their minimum input
delay of 0 counts from the mean register arrival, and with the early and late derates the ingress
registers see the clock some 35 ps after that reference at the fast corner.

Global routing repair took its setup changes back in this run (WNS -101 ps on the global-route
estimate), and the routed repair on extraction went from -59.8 ps to 11.2 ps in two rounds. The
result rests on that last repair.
