Release 1.3
===========

Release 1.3 is the 1,650 MHz grade of the accumulation buffer: the function of revision 1.2,
bit-exact with ID 0xACB00228, closed 10% faster (606.06 ps at SS) on new base layers, as a drop-in
for the NPU top with 1.1's outline, pins and pin order. Its plan and budgets are the specification's
section *The 1,650 MHz grade*, and the review of that plan is *Silkworm-ACB design review*, section
"Release 1.3, the 1,650 MHz grade". Its layout is run g8 (``runs/g8.rst``).

It was built by the release run so-10: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone
beside the locked files and an empty build folder, which rebuilt 1.1 and 1.2 and built the grade,
and signed off all three (``runs/so-10.rst``).

Verdict
-------

The run ended ``SIGNOFF PASS acb_1650: 32 passed; not applicable: antenna, levels`` for the grade,
``SIGNOFF PASS acb: 31 passed`` for 1.1 and ``SIGNOFF PASS acb_eco1: 32 passed`` for 1.2, all with
``--release``, and ``make signoff`` exited 0 with every own check of the three releases passing, so
release 1.3 is signed off and 1.1 and 1.2 still are. For the grade the lock passed (3 of 3, the
grade's limits among them), the frozen table 3 of 3 (1.1's pins, pin order and outline, no
change), the goals 3 of 3 (power 123.8 mW of 127, die 36,847 um2, lane rate 1.0), the rebuilt views
7 of 7, the planted faults 6 of 6 and the record 19 of 19; ``signoff/pending`` was empty. The run
was moved forward from e6f36cd to 4ba6ea7 while it ran, by two commits that changed only files
read after the move (``runs/so-10.rst`` says which and when); CI of 4ba6ea7 passed in 20 minutes.
4ba6ea7 is the commit of 1.3, and of 1.1 and 1.2 from now on.

What changed
------------

- **Sources.** ``grade/rtl`` is a source tree of its own, begun as 1.2's patched RTL. Two changes
  from the grade's reports: every lane has its own clock gate behind ``psum_valid`` (ingress) and
  behind ``drain_ready`` (drain entries and output register), so each gate drives one leaf and sees
  the clock later (R3); and ``drain_ready`` chooses last between register terms in the drain's
  enables (R4, which synthesis mapped back to the same cells). Registers and their names are 1.2's,
  and the equivalence checker proves the grade's routed netlist equal to 1.2's patched RTL.
  ``rtl/`` and ``eco/`` are untouched, and 1.1 and 1.2 rebuild bit for bit.
- **Constraints.** ``constraints/acb_1650_func.sdc`` at 606.061 and 1,212.121 ps with every
  budget at its share of the period. ``csr_rst_n`` and ``irq`` are timed against ``clk`` (their
  303 ps is 50% of its period), with 20 ps more setup budget for the clocks' skew, and a multicycle
  path gives ``csr_rst_n``'s ``csr_clk`` loads the whole CSR period, since the port changes only at
  ``csr_clk`` edges.
- **Synthesis** against the grade's constraints builds wider carry networks (59,343 cells, 8.6%
  SLVT, against 58,190 and 5.7% at 1,500 MHz).
- **Layout.** 1.1's outline, snapped as the floorplan snaps its own, so every pin lands on 1.1's
  track. Repairs price 1% of the period at up to 10% of area and close every end within reach.
  Two spare groups each at the CSR block and the address generator, the CSR's first with its flops
  on ``csr_clk``. The last port-register pass keeps a register's clock where a move would leave a
  path through it under 5 ps. A stuck detailed route gets one more call from another seed. The
  route stage's last hold repair also reads ``csr_rst_n``'s hold against ``csr_clk``, which the
  shift mode times.
- **Sign-off of its own.** ``signoff/acb_1650.toml`` includes the grade's locked limits and every
  check of 1.1's configuration, a frozen table that keeps 1.1's pins, pin order and outline, the
  grade's views under ``[[rebuilt]]``, and the planted faults of 1.1 and 1.2 on the grade's files.
- **Hand-off views** in ``handoff/1.3/`` (``handoff/README.rst`` says which set is which release).

Views and checksums
-------------------

The release run wrote every view of the grade into ``build/g1650/handoff`` from the final layout
(DEF sha256 ``52f119411fb4f84c...``, synthesized netlist ``527a85bf5b9d22f5...``), and sign-off's
``rebuilt`` check found the committed text views in ``handoff/1.3/`` equal to them (7 of 7). The
netlist, parasitics, GDS and the resolved constraints stay in the build folder, as a project
commits none; their checksums are these (``make release-record`` prints the table):

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 20 15 65

   * - File
     - Size (bytes)
     - SHA-256
   * - ``acb.gds``
     - 125,550,452
     - ``49c7962b7d2c506ed8d0a696c309b5bb043cb835242b7527df00c0f8661af687``
   * - ``acb.lef``
     - 3,677,061
     - ``6e9fef8b6fc498add0dbe76222578d5e473850539add5117a1db068f3fad5fb3``
   * - ``acb.sdc``
     - 986,374
     - ``eff91e6162a1265250e08f6e7bb97f5bbc4060ecb687e8f2079a55c51959620f``
   * - ``acb.v``
     - 20,115,795
     - ``cda06ea0d7f658f7d95d4ebcf01d36a9f999ee029785633183eb4c17c4010458``
   * - ``acb_ff.lib``
     - 7,682,987
     - ``ba1e44dfec1f2c015fa6f7a5b63944d24f877406f51eebb428fd1046a6c52513``
   * - ``acb_ff.spef``
     - 150,273,296
     - ``fcb86cd78c7ba0545de438ed977b686d4dec59ac3b22f4ba2d66f21314c0ba57``
   * - ``acb_keepout.tcl``
     - 1,565
     - ``9da03453e7a53daa71c686fed5e0a49b95fd0aa8df00b42e97072be20c69355e``
   * - ``acb_overlap.lef``
     - 170
     - ``895ca31cbdbf7452f069ec65c58eb6e43643fe73ccbd2e56ffaa609debb69ce9``
   * - ``acb_ss.lib``
     - 7,522,517
     - ``24702eda6fec79ea90b75bf456ddcaa2e63c7e29bdf1cc68460a477517a0560b``
   * - ``acb_ss.spef``
     - 150,273,296
     - ``fcb86cd78c7ba0545de438ed977b686d4dec59ac3b22f4ba2d66f21314c0ba57``
   * - ``acb_tt.lib``
     - 7,740,412
     - ``6b1c06f4a57197abc4375fe1d788c64c4233df0e848baa37d429771ee0fd4a0d``
   * - ``acb_tt.spef``
     - 150,273,296
     - ``fcb86cd78c7ba0545de438ed977b686d4dec59ac3b22f4ba2d66f21314c0ba57``
   * - ``placement.rst``
     - 12,321
     - ``f359474bb0962bbc56f48e430c5ad38ca417cb9238405ab4affaa268b90dd236``

SHA-256 of the parasitics without their ``*DATE`` line:

- ``acb_ff.spef``: ``cad26151b97d19208dba0f6a017a0672afa2682dd18b77ae064e3c27ccac64e8``
- ``acb_ss.spef``: ``cad26151b97d19208dba0f6a017a0672afa2682dd18b77ae064e3c27ccac64e8``
- ``acb_tt.spef``: ``cad26151b97d19208dba0f6a017a0672afa2682dd18b77ae064e3c27ccac64e8``

The abstract has 1.1's size, origin and every pin's layer and shape, in 1.1's pin order
(``diff`` of the PIN and SIZE lines of ``handoff/acb.lef`` and ``handoff/1.3/acb.lef`` is empty);
only the obstructions differ. The timing views are written at the grade's periods, and
``make grade-views-check`` times them against the layout in a small top at 606.061 ps.


1.1 against 1.3
---------------

Figures of 1.1 are so-9's (the same as so-7's) and of 1.3 so-10's, both by sign-off, but for the
SLVT share (``make vt-share``) and the hold cells (the flow's count).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 at 1,500 MHz
     - 1.3 at 1,650 MHz
   * - Period at SS
     - 666.7 ps
     - 606.1 ps
   * - Setup at SS
     - +18.4 ps
     - +3.6 ps
   * - Hold at SS / TT / FF, functional
     - +14.7 / +12.0 / +5.9 ps
     - +16.0 / +13.6 / +6.2 ps
   * - Hold at FF, shift mode
     - above +5.9 ps
     - +2.7 ps
   * - Port registers' spread at SS / TT / FF
     - 13.5 / 10.3 / 9.9 ps (limit 33.3)
     - 21.7 / 18.7 / 17.6 ps (limit 30.3)
   * - Worst register clock-pin slew at TT (limit 60 ps)
     - 47.3 ps
     - 53.7 ps
   * - Placed standard cells after routing (hold cells)
     - 68,085 (1,882)
     - 70,724 (2,458)
   * - Synthesized cells
     - 58,190
     - 59,343
   * - Cell area
     - 12,311.3 um2
     - 12,533.6 um2
   * - Wire length
     - 735,453 um
     - 742,914 um
   * - SLVT share (``make vt-share``)
     - 6.20%
     - 11.72%
   * - Power at the workload (TT, estimate)
     - 110.3 mW
     - 123.8 mW (limit 127)
   * - Energy per psum (power over 40 psums a cycle)
     - 1.84 pJ
     - 1.88 pJ
   * - Static IR drop, VDD / VSS
     - 1.34% / 1.24%
     - 1.47% / 1.53%

Energy per psum rose 2% for the faster cells and the 576 more hold cells; the banks' energy per
access is the same (2.2 mW a bank at 1,650 MHz).

Worst paths before and after
----------------------------

Before, 1.1's worst ends at SS were the sum of four into the lane's addend and the accumulate
loop, about 16 gates of carry logic each (+9.4 and +14.8 ps at 666.7 ps in p40-10; +18.4 ps in
sign-off on p40-32). The same RTL synthesized at 606 ps on 1.1's flow (g1) missed by 65.3 ps, in
the drain's D1 and D2 stages, whose repairs had stopped for the price of area:

.. code-block:: text

   g1, functional SS (flow's corner report)
   -65.3  g_lane[12].u_lane.result_q[29] -> u_drain.g_pair[3].g_lane[0].u_drain_lane.shifted_q[14]
   -48.5  u_drain.s5_guard_mask_q[18] -> u_drain.g_pair[2].g_lane[1].u_drain_lane.round_up_q
   -34.9  g_pair[6].u_fold.pair_q[2][1] -> g_lane[24].u_lane.addend_q[31]
   -32.2  psum_valid -> g_pair[1].u_gate_s0.u_icg/ENA  (flow's constraints)

After, in sign-off on the release layout, the worst ends are inputs into clock-gate enables and
the reset's shift-mode hold, and the datapath keeps a few ps more (flow's corner report):

.. code-block:: text

   1.3, sign-off
   +3.6   drain_ready -> u_drain.g_pair[..].g_entry[..].g_lane[..].u_gate.u_icg  (setup, SS)
   +2.7   csr_rst_n -> u_csr.core_csr_rst_n  (hold, shift mode, FF)
   +6.2   u_drain.g_pair[7].g_lane[2].u_drain_lane.shifted_q[2] -> data_q[2]  (hold, FF)

   1.3, flow's functional SS report
   +6.6   g_lane[36].u_lane.result_q[1] -> result_q[31]  (accumulate loop)
   +9.9   g_pair[3].u_fold.pair_fold_q[1] -> pair_q[2][31]  (pair sums)
   +11.7  g_pair[2].u_fold.pair_quad_fold_q[0] -> g_lane[8].u_lane.addend_q[31]  (sums of four)
   +34.5  psum_data[540] -> g_lane[16].u_lane.ingress_q[28]  (ingress)
   +46.7  u_drain.g_pair[8].out_q[6] -> drain_data[1030]  (drain outputs)

Attempts
--------

Each layout that decided something has a record (``runs/g1.rst`` to ``runs/g8.rst``, rows in
``runs/runs.csv``):

=====  ===================================================================  ========================
Run    Change                                                               Worst setup at SS
=====  ===================================================================  ========================
g1     1.2's RTL synthesized at 606 ps, 1.1's flow                          -65.3 ps
g2     1.1's outline; repairs that spend area on period                     -0.0 ps (+0.9 sign-off)
g3     spare groups at the CSR block and address generator; gate copies     route stuck (135)
       in the tree (none made)
g4     a clock gate per lane behind ``psum_valid`` and ``drain_ready``      route stuck (54)
g5     ``drain_ready`` last in the enables; a stuck route retried           -21.3 ps
g6     the last port-register pass guarded                                  +1.0 ps
g7     ``csr_rst_n``'s hold against ``csr_clk`` in the flow                 -16.2 ps
g8     the same hold in the route stage's last hold repair only             +1.0 ps (+3.6 sign-off)
=====  ===================================================================  ========================

Setup figures are the flow's functional corner reports.

What failed or went unchecked
-----------------------------

- The grade's margins in sign-off are a few ps: setup +3.6 ps on ``drain_ready`` into the drain's
  gate enables, which see the clock about 120 ps before the port registers' mean, and hold +2.7 ps
  in the shift mode at FF on ``csr_rst_n`` into ``u_csr.core_csr_rst_n``. A change that redraws the
  placement moves them by up to 20 ps (g5, g7).
- R4 had no effect on the layout: synthesis mapped the 2:1 choice back into the inverter, OA331
  and AND2 that it replaced. It stays, since the equivalence proof covers it.
- The multicycle path from ``csr_rst_n`` to the ``csr_clk`` flops rests on the interface's word
  that the port is launched on ``csr_clk``; it is a path between two clocks, so no proof of the
  project's own covers it, and sign-off notes that it does not prove it either.
- The locked limits give ``csr_rst_n`` and ``irq`` 50% of the period of the clock that their delay
  names; the grade names ``clk``. Timed against ``csr_clk`` as in 1.1, the limit would ask for
  606 ps, which the core-side copy of ``csr_rst_n`` cannot meet, while the grade's budget is 303 ps.
- The tree builder's own copies of clock gates (g3) and its useful skew (x1) changed nothing here
  and are not used.
- Detailed routing got stuck twice at the bottom of the west leg (g3, g4). The retry from another
  seed has not yet met a stuck route: g5 to g8 routed in one or two calls.
- The flow's own session reads the grade's setup 11.6 ps worse than its corner reports, because of
  its input margins; the grade's route gate reads the corner reports.
- Planned change F2 (tighter slew on the ingress nets) was not made: the ingress paths keep
  +34.5 ps in the flow's report.
- The bank's timing is typical only and its power specified, as in 1.1, so paths through it, the
  power and the drop are estimates.
- The netlist, parasitics, GDS and resolved constraints of 1.3 are built and checksummed above,
  not committed.
