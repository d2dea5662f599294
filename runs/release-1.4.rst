Release 1.4
===========

Release 1.4 is the 64-row derivative of the accumulation buffer, a hardened block of its own for
the NPU's smaller variant: revision 1.2's function on 64 rows, with 20 banks of the kit's
two-port 64 x 64 register file, 1.1's clocks, port budgets and checks, and an L of its own
(245.16 x 141.48 um less a 122.04 x 70.20 um notch) with 1.1's pin edges and order. Its plan is
the specification's section *The 64-row derivative*, the review of that plan is *Silkworm-ACB
design review*, section "Release 1.4, the 64-row derivative", and its registers are *Silkworm-ACB
interface*, section "The 64-row derivative". Its layout is run r1 (``runs/r1.rst``).

It was built by the release run so-11: ``make signoff SIGNOFF_FLAGS=--release`` at commit
0641e28 from a fresh clone beside the locked files and an empty build folder, which rebuilt
1.1, 1.2 and 1.3 and built the derivative, and signed off all four (``runs/so-11.rst``).

Verdict
-------

The run ended ``SIGNOFF PASS acb_r64: 31 passed; not applicable: frozen, antenna, levels`` for the
derivative, ``SIGNOFF PASS acb: 31 passed`` for 1.1, ``SIGNOFF PASS acb_eco1: 32 passed`` for 1.2
and ``SIGNOFF PASS acb_1650: 32 passed`` for 1.3, all with ``--release``, and ``make signoff`` exited 0 after 201 minutes with every own check of the four releases
passing, so release 1.4 is signed off and 1.1, 1.2 and 1.3 still are. For
the derivative the lock passed (3 of 3, its limits among them), the goals 3 of 3 (lane rate 1.0,
die 34,685 um2 of 35,100, power 111.2 mW of 114), the rebuilt views 7 of 7, the planted faults
7 of 7 (the late bank write among them, planted only at a release), the mutants with 29 of 30
drawn and 20 of 20 in control logic, coverage 100% of lines and branches, and the record 18 of
18; ``signoff/pending`` was empty. The run stayed at 0641e28 from start to end, and CI of
0641e28 passed.

What changed
------------

- **Sources.** The derivative's RTL and testbench are patches on 1.2's patched copies
  (``r64/rtl.patch``, ``r64/tb.patch``), which make applies under ``build/r64/src``. The row count
  is a parameter of the RTL (``ROWS``), of the testbench and of the model, and every row width
  follows from it; the count fields stay 7 bits. Rows, start rows, strides and bases wrap modulo
  64, ``drain_row`` has six bits, the CSR block keeps six bits of each stride and base byte and
  reads the bits above as 0, ID reads 0xACB00428, and a read-only ROWS register at 0x034 reads
  64. Synthesis gives 57,939 standard cells and 20,727 flops, 88 fewer than 1.2. ``rtl/``,
  ``tb/``, ``eco/`` and the grade's two files are unchanged in what they build.
- **Tests.** The model takes the row count as an argument; two new cases, ``r64_mixed`` and
  ``r64_row63``, stand in ``tests/cases``. The bench checks ROWS, DECERR at 0x038, the read-back
  of the 6-bit fields under partial strobes, 64-row four-group tests, resets on wrapping layers
  and the new test ``rows`` (row 63, 128 beats to one row, the wrap with counts of 64 and strides
  of 63, distance-3 revisits across the wrap, and the revisit of COUNT0 = 128 with STRIDE0 = 1).
  Sign-off takes at most 12 bench runs, so the second random seed gave its place to ``rows``.
- **Flow.** Every script takes the bank from the design or by query (``BANK_MACRO``), so the
  derivative's netlist links, its Liberty copy charges 2.0 mW a bank, its grid has its own bank
  straps, and its GDS holds the 64 x 64 as an empty cell. The outline was derived from the first
  synthesized netlist at 62% and frozen. The banks stand on a 32.4 um pitch, three M6 pitches,
  so that each has three feeds of both rails, and the slice stages split over the bank's two pin
  groups, the read-data and ingress registers at ``rdata_out`` and the result and forwarding
  registers at ``wdata_in``, since three bits face each 0.27 um row. Spare groups as in 1.3.
- **Sign-off of its own.** ``signoff/acb_r64.toml`` includes the locked limits and 1.1's checks,
  its views under ``[[rebuilt]]``, the four layout-check faults of 1.1, a box over the die limit,
  a late bank write and a row sum that stops at 63.
- **Hand-off views** in ``handoff/1.4/``.

1.1, 1.2 and 1.3 rebuild bit for bit with the changed scripts: netlists ``0c54e03e...``,
``8e4b7796...``, ``527a85bf...`` and final DEFs ``64cbe53f...``, ``00150df1...``, ``52f11941...``.

Views and checksums
-------------------

The release run wrote every view of the derivative into ``build/r64/handoff`` from the final
layout (DEF sha256 ``cb13d38d4f34f230...``, synthesized netlist ``86f674dc3eddb0f9...``), and
sign-off's ``rebuilt`` check found the committed text views in ``handoff/1.4/`` equal to them
(7 of 7). The netlist, parasitics, GDS and the resolved constraints stay in the build folder, as a
project commits none; their checksums are these (``make release-record`` with the derivative's
folders prints the table):

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 20 15 65

   * - File
     - Size (bytes)
     - SHA-256
   * - ``acb.gds``
     - 118,778,504
     - ``8c6f39740efb3d7d9770acaf57c45d10fbd0d34bf7e22124791a6658233b8d2f``
   * - ``acb.lef``
     - 3,286,343
     - ``1e2097446359d7b7f8eebd2d7ab5c426a429f6cf114b14518d1bb4bf9fb4512a``
   * - ``acb.sdc``
     - 998,404
     - ``b13f38a1469fc3d57f7b958d14a919d5be6d38a5dbb49b08e1414d87d3ed7722``
   * - ``acb.v``
     - 19,602,760
     - ``0bc900deecbebe795a20f465ea1107811880bf140339d1588b9ef6cfd8add669``
   * - ``acb_ff.lib``
     - 7,862,493
     - ``9bf1dab90c4dca8e213a3f00ffe21408121799bcff165aade662c7f2db1812ee``
   * - ``acb_ff.spef``
     - 141,700,976
     - ``4985f556ebcf03b407177ebb5c3c6d2a97c1edefba85cd29b941e8a1e3a0cc5e``
   * - ``acb_keepout.tcl``
     - 1,565
     - ``b7bc7870a1c9ea30c465ba01b85254f301c1a779fc2388221755b70651af33e2``
   * - ``acb_overlap.lef``
     - 170
     - ``895ca31cbdbf7452f069ec65c58eb6e43643fe73ccbd2e56ffaa609debb69ce9``
   * - ``acb_ss.lib``
     - 7,709,499
     - ``d6978d2532cb570fd8f22f4f20f646ddd876f03e44cad19c3b5ccece05033527``
   * - ``acb_ss.spef``
     - 141,700,976
     - ``4985f556ebcf03b407177ebb5c3c6d2a97c1edefba85cd29b941e8a1e3a0cc5e``
   * - ``acb_tt.lib``
     - 7,858,108
     - ``f89df4c89229b5d704b4a8e34ed08e28b83025e937efcfaafe444b548524b609``
   * - ``acb_tt.spef``
     - 141,700,976
     - ``4985f556ebcf03b407177ebb5c3c6d2a97c1edefba85cd29b941e8a1e3a0cc5e``
   * - ``placement.rst``
     - 12,471
     - ``4de24921a203a62b057c495b744e7e311a1903c9380a607c381237dfc4a60cee``

SHA-256 of the parasitics without their ``*DATE`` line:

- ``acb_ff.spef``: ``63820dd895ef424b1b06d4e78d7ca44130c5efd718ac22baf6cf16551eb06365``
- ``acb_ss.spef``: ``63820dd895ef424b1b06d4e78d7ca44130c5efd718ac22baf6cf16551eb06365``
- ``acb_tt.spef``: ``63820dd895ef424b1b06d4e78d7ca44130c5efd718ac22baf6cf16551eb06365``


1.2 against 1.4
---------------

Figures of sign-off (1.2 from so-10, 1.4 from so-11) and of the flow where sign-off gives none.
Power rests on the specified 2.0 mW a bank and the banks' typical-only timing, so it is an
estimate in both.

=========================================  ========================  ========================
Figure                                     1.2                       1.4
=========================================  ========================  ========================
Banks                                      20 x 128 x 64             20 x 64 x 64
Setup at SS                                +18.4 ps                  +19.3 ps
Hold at SS / TT / FF                       +15.0 / +10.8 / +5.5 ps   +17.1 / +10.9 / +5.5 ps
Port-register spread at SS / TT / FF       13.5 / 10.3 / 9.9 ps      12.4 / 11.2 / 11.6 ps
Clock-pin slew at TT                       48.8 ps                   31.2 ps
Placed cells after routing                 68,085                    68,984
Hold cells                                 1,882                     2,547
Cell area                                  12,311.3 um2              12,338.4 um2
Die area (box)                             36,846.6 um2              34,685.2 um2
Utilization of the L at the floorplan      62.0%                     61.9%
Wire length                                735,780 um                698,301 um
SLVT share                                 6.20%                     7.08%
Power at the workload (TT)                 110.3 mW                  111.2 mW
Energy per psum                            1.84 pJ                   1.85 pJ
Static IR drop, VDD / VSS                  1.34% / 1.24%             1.70% / 1.61%
=========================================  ========================  ========================

Power is 0.9 mW over 1.2's, not under it as the plan expected (108 to 110 mW), though inside the
114 mW limit: the clock tree takes 0.5 mW more and the logic 0.4 mW more, most of it in the
548 more hold buffers on the ingress inputs, whose registers now sit at the ``rdata_out`` rows.
The banks' share is the same 42.7 mW. The drop is 0.4 points higher than 1.2's, still about half the limit, with its worst point at a
clock leaf buffer beside the west leg's lowest row of banks, and VDD has one M9 strap fewer (22
against 23) in the narrower block.

Worst paths
-----------

.. code-block:: text

   setup, SS   +19.3 ps  g_pair[9].u_forward.select_s5_q[0] -> g_lane[36].u_lane.result_q[31]
   setup, TT   +124.6 ps psum_valid -> g_pair[1].u_gate_s0.u_icg/ENA
   hold, SS    +17.1 ps  psum_data[814] -> g_lane[25].u_lane.ingress_q[14]
   hold, FF    +5.5 ps   psum_data[814] -> g_lane[25].u_lane.ingress_q[14]
   out hold    +34.6 ps  u_drain.g_pair[0].out_q[21] -> drain_data[21] (FF)

The setup path is the accumulate loop's select, as in 1.1 (whose worst was a fold register into
an addend register, +18.4 ps). The flow read the loop from result to result at +26.6 ps.

What failed or went unchecked
-----------------------------

Nothing failed in the release run. These were left unchecked or rest on estimates:

- The bank has a typical timing view only and no characterised power, so every path through it,
  the power and the drop are estimates, as in every release. LVS traces the metal to the cells'
  and the bank's pins, because the kit has no LVS deck, and the bank has no layout.
- One of sign-off's 30 drawn mutants of the derivative survives (29 caught, bar 26): bit 5 of the
  index of ``base[ROW_W*group +: ROW_W]`` in the address generator inverted. The two-state
  simulator truncates an out-of-range index, so the mutant reads the same bits as the design and
  no bench run can tell it apart; a 20-line example in that simulator gave equal values for all
  four groups. In four-state simulation it would read unknown bits. The project's own 33 mutants
  of the changed lines are all caught (``make r64-mutants``).
- Sign-off runs at most 12 bench entries, so the derivative's bench has one random seed fewer
  than 1.2's, to make room for the test ``rows``.
- The power is inside its limit but above the plan's expectation, for the reasons above.
- The views were checked in the small top of ``views-check`` and the abstract in that of
  ``outline-test``; no top of the NPU's smaller variant was available to place them in.
- The derivative's spare groups are placed, but no fix has used them.
- The release run shared the machine with a CI run during its first 13 minutes.

