Release 1.1
===========

Release 1.1 of the accumulation buffer is a new base-layer layout, p40-32, of the frozen RTL,
testbench, outline, pins and floorplan of release 1.0. It has fewer hold buffers, one buffer at
each input pin, the clock entering through a buffer at its pin, and spare cells, so that the fix
after this one can be made in metal only. It was built by the release run so-7: ``make signoff
SIGNOFF_FLAGS=--release`` at commit aa42bf3, from a fresh clone beside the locked files and an
empty build folder, after its figures had been recorded by a run of their own.

Verdict
-------

The run ended ``SIGNOFF PASS acb: 31 passed; not applicable: frozen, antenna, levels``, so
release 1.1 is signed off. The lock ran and passed (the clone lay beside the locked limits), the
rebuilt views passed 7 of 7, the planted faults 5 of 5 and the record 18 of 18, and
``signoff/pending`` was empty. Setup is +18.4 ps at SS and hold +5.9 ps at FF; the worst register
clock pin sees 47.3 ps of slew at TT against 60 ps; the port registers lie within 13.5 ps of
their mean at SS; the drop is 1.34% on VDD and 1.24% on VSS. The project's own checks passed after
it. ``runs/so-7.rst`` has the run. Sign-off refuses ``--record`` with ``--release``, so
``runs/signoff.csv`` was written first by ``signoff run --only placement,routing,power,slack
--record`` on the build of p40-32, whose final DEF the release run rebuilt bit for bit.

The first candidate
-------------------

The first release run of 1.1, so-6 at commit d96f701 on layout p40-23, failed one check: two
register clock pins on a 54 um leaf net behind a drain clock gate saw 63.0 ps of slew at TT
against 60 ps (``runs/so-6.rst``). Its other 30 checks passed. The tree's leaves are now held to
35 um (``runs/p40-24.rst``), and the layouts after it were judged with the flow's own clock-pin
slew at TT as well as ``signoff run --only slack,electrical``; the clocks check passed at 35.3 ps on
p40-30, which has the same bound, before this run.

What changed
------------

- **Scan chains against the tree.** Once the clock tree stands, each run of one clock inside a
  chain is ordered again, leaf net by leaf net, the flop that sees the clock latest first, the
  leaves in windows of four, latest first (``flow/scan_reorder.tcl``). Chain membership and length
  (1,734 or 1,735 flops), the lockup latch and the first and last flop of every run stay. Links
  whose capturing flop sees the clock after its launching flop fell from 10,709 to 941 at FF, and
  hold cells on scan paths from 5,828 to 373.
- **Port budgets as sign-off sees them.** The flow's session reads input hold ends up to 8.5 ps
  better than sign-off (p40-13) with the same reference rule, because the two extractions and
  driver models read the long wires differently, end by end; the reference registers themselves
  differ by at most 3.3 ps, and on the safe side at SS. So the inputs get a hold margin of their
  own, 4 ps on top of the common margin (7 ps since p40-31), derived in ``runs/p40-14.rst`` from
  ``make port-hold-gap``. Outputs read 3 to 32 ps worse in the flow, the safe side, and keep none.
- **A buffer at each input pin.** Every input but the clocks drives one buffer at its pin: the
  control inputs their fixed ``BUFx12f`` as before, the others a ``BUFx2``, or a ``BUFx4`` where
  the farthest load lies over 60 um away, which the repairs size and repeat behind. ``clk`` enters
  through a ``BUFx12f`` at its pin, ``csr_clk`` through a delay buffer at its pin.
- **Delay cells for hold.** The kit's RVT delay cells ``HB1xp67`` to ``HB4xp67`` are allowed for
  hold repair alone; they routed with no violation and passed sign-off's rule deck
  (``runs/p40-16.rst``). 1,668 of the 1,882 hold cells are delay cells. SLVT stays under the cap.
- **Hold repair of misses only.** The router's hold repair padded every end that met the margin
  narrowly, on top of the margin, in every call (685 cells in one call with no miss, p40-18). It
  now mends only the ends under the margin, which was set from sign-off's reading.
- **Guards after routing**: hold buffers come off any path that misses setup after the routed
  repair (p40-15), hold is repaired once more after the last port pass (p40-17), detailed routing
  is called again while violations fall (p40-19), and every slew is held to 300 ps in the flow's
  constraints, since sign-off's extraction read two long nets over the 320 ps limit that the flow
  had left under it (p40-19, p40-22).
- **Spare cells.** 40 groups of 18 cells (720, about 1% of the placed cells) on a 5 x 5 grid in
  the west leg and a 5 x 3 grid in the south leg: three each of ``INVx1``, ``NAND2x1`` and
  ``NOR2x1``, two each of ``AOI21x1``, ``AOI22x1``, ``AO22x1`` (the mux, as the kit has none) and
  ``SDFHx1``, and a ``TIELOx1`` that ties every input. Outputs are open, names start with
  ``spare``, the flops sit on ``clk`` leaves and on no chain. The placement note gives each group's
  place and contents; the specification, section "Spare cells", says how a fix picks one.
  ``signoff run --only logic`` passed with them and needs no ``[[allow]]``.
- **Views.** Written again from p40-32. ``views-check`` has two more passes, with a
  ``BUFx2_ASAP7_75t_L`` and a ``BUFx12_ASAP7_75t_L`` on every input and clock pin, within the same
  3 ps and 1.5 ps. Its planted pin fault is now a view whose ``psum_data[269]`` still carries the
  32 fF wire that its port buffer hides.

- **Clock tree leaves of at most 35 um**, and the port-register pass offers a register only leaf
  nets (``runs/p40-24.rst``).
- **Sign-off's port margins in the flow.** Inputs arrive 12 ps later for setup in the flow's
  constraints (sign-off read input setup up to 11.5 ps under the flow, ``make port-setup-gap``),
  the repair on extracted wires aims at 14 ps of setup, every hold repair at 7 ps, and the bank
  clock pins take 6 ps more hold uncertainty on routed wires (sign-off read the bank inputs up to
  6 ps under the flow). ``runs/p40-27.rst`` and ``runs/p40-31.rst`` derive them.
- **Threshold voltage by slack.** After routing, 15,419 cells with 40 ps of setup slack to spare
  became their RVT twins, which have the same footprint; port paths and the port registers'
  leaves keep their cells (the specification, section "Threshold voltage").

The records of the trials are ``runs/p40-14.rst`` to ``runs/p40-31.rst``, failed ones included.

Against release 1.0.1
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (so-5, layout p40-13)
     - 1.1 (so-7, layout p40-32)
   * - Setup at SS
     - +14.2 ps
     - +18.4 ps
   * - Hold at SS / TT / FF
     - +18.6 / +11.4 / +5.5 ps
     - +14.7 / +12.0 / +5.9 ps
   * - Port registers' spread at SS / TT / FF
     - 18.8 / 13.4 / 11.0 ps
     - 13.5 / 10.3 / 9.9 ps
   * - Worst clock-pin slew at TT
     - 44.0 ps
     - 47.3 ps
   * - Hold cells (delay cells among them)
     - 9,934 (none)
     - 1,882 (1,668)
   * - Placed standard cells after routing (spare cells among them)
     - 74,193 (none)
     - 68,085 (720)
   * - Cell area
     - 12,699.7 um2
     - 12,311.3 um2
   * - Wire length
     - 704,045 um
     - 735,453 um
   * - Power at the workload (TT, estimate)
     - 108.1 mW
     - 110.3 mW
   * - SLVT share
     - 4.79%
     - 6.20%
   * - Static IR drop, VDD / VSS
     - 1.57% / 1.39%
     - 1.34% / 1.24%
   * - Input pin capacitance, ``psum_data[269]`` / ``clk`` (SS)
     - 32.6 / 12.9 fF
     - 0.81 / 2.5 fF
   * - Views against the layout with a ``BUFx2`` or ``BUFx12`` on the inputs
     - up to 11.0 ps apart
     - within 0.6 ps

Cells and hold cells by kind
----------------------------

Placed cells after routing by kind, from sign-off's power report by instance (``make
power-split``, fill and taps left out; the flops include the lockup latch):

==============  ===========  ===========
Kind            1.0.1        1.1
==============  ===========  ===========
banks           20           20
flops           20,816       20,816
clock gates     175          175
clock tree      1,166        1,106
hold cells      9,934        1,882
port buffers    12           1,362
spare cells     none         720
other logic     42,090       42,024
all             74,213       68,105
==============  ===========  ===========

The 20 banks are macros, so the placed standard cells number 68,085.

Hold cells by where they sit, from ``build/pnr/6_final_hold_buffers.txt`` (``flow/hold_buffers.tcl``,
which traces through port and repair buffers; p40-13 counted again with it):

=============================  =========  =========
Where                          1.0.1      1.1
=============================  =========  =========
scan paths                     5,828      373
psum inputs                    2,566      914
register to register           970        217
between the clocks             291        133
other inputs                   172        58
outputs                        58         0
bank inputs                    49         187
all                            9,934      1,882
=============================  =========  =========

Of the 2,566 hold buffers at the psum inputs, 1,652 are gone: the port buffer's delay and the delay
cells replace them. The bank inputs take more than before, since they now keep 6 ps more in the
flow for the gap that sign-off reads there.

Power
-----

The power at the workload (TT, sign-off's power check, an estimate since the bank's power is the
specified 2.0 mW) by kind of cell, from ``make power-split`` on the runs' reports by instance:

==============  =========  =========  =========
Kind            1.0.1      p40-23     1.1
==============  =========  =========  =========
banks           42.65 mW   42.65 mW   42.65 mW
flops           37.67 mW   37.72 mW   37.42 mW
clock tree      11.75 mW   12.46 mW   11.66 mW
clock gates     0.28 mW    0.30 mW    0.31 mW
hold cells      2.53 mW    0.36 mW    0.53 mW
port buffers    0.00 mW    3.85 mW    4.17 mW
spare cells     none       0.15 mW    0.15 mW
other logic     13.21 mW   14.03 mW   13.42 mW
all             108.11 mW  111.51 mW  110.32 mW
==============  =========  =========  =========

The target, under 1.0.1's 108.1 mW, is missed by 2.2 mW. What limits it is the port buffers: they
now drive the long wires from the input pins to the input registers, whose switching (3.41 of their
4.17 mW) the top's drivers carried in 1.0.1. Counted as 1.0.1 counted it, 1.1 reads 106.9 mW. Three
attempts were made on the rest:

- **Hold cells** (p40-14 to p40-23): delay cells and the scan reorder took the hold cells' power
  from 2.53 to 0.36 mW (0.53 mW here, with the bank inputs' larger margin).
- **Threshold voltage by slack** (p40-24 to p40-32): 15,419 cells in RVT. In a scratch session on
  p40-23, every cell that has a twin in RVT, which timing does not allow, gave about 108.4 mW, and
  every flop about 109.9 mW (``runs/p40-24.rst``).
- **The input wires' capacitance** (p40-26): a double-spacing rule on the 923 long input wires,
  which the global router dropped on 870 of them for congestion over the bank columns. The router's
  own power recovery in its repair changed no cell (p40-25).

Input slew
----------

Worst slew at SS, from the corner report (``build/pnr/6_final_SS.txt``; p40-13 by the same
report on its database):

==================================================  ===================================  ===================================
Where                                               1.0.1 (p40-13)                       1.1 (p40-32)
==================================================  ===================================  ===================================
at the first cell that an input pin drives          236.4 ps, ``psum_data[269]`` at      21.4 ps, ``axil_awvalid`` at its
                                                    ``hold8235/A`` (85 um of bare wire)  port buffer
behind that cell                                    284.3 ps (``scan_in[1]``)            259.2 ps (``psum_data[204]`` at a
                                                                                         repeater)
==================================================  ===================================  ===================================

Timing views
------------

The boundary terms that ``flow/views_boundary.py`` adds to the router's model, view minus layout,
largest at each corner (``build/handoff/work/top/boundary_CORNER.txt``):

=================================  ===========================  ===========================
Term                               1.0.1 (p40-13) SS / TT / FF  1.1 (p40-32) SS / TT / FF
=================================  ===========================  ===========================
setup, inputs                      -18.9 / -12.5 / -7.9 ps      -0.5 / -0.5 / -0.4 ps
hold, inputs                       +16.2 / +10.4 / +6.4 ps      +0.4 / +0.4 / +0.3 ps
clock to output, late              +3.8 / +3.4 / +3.4 ps        +0.3 / +0.2 / +0.2 ps
clock latency, late                +3.6 / +3.3 / +3.3 ps        +0.2 / +0.2 / +0.2 ps
all offsets, range                 -19.1 to +16.5 ps (SS)       -8.6 to +1.6 ps (SS)
=================================  ===========================  ===========================

With a buffer at every pin the boundary term falls under a ps; what is left in the offsets is the
writer's own error, largest on control inputs that fan out into gates (setup -8.5 ps at ``rst_n``,
hold -8.4 ps at ``drain_ready``, both at SS, both on the safe side). The input pins' capacitance is
the buffer's pin and a short wire: 0.81 fF on ``psum_data[269]`` (32.6 fF in 1.0.1) and 2.5 fF on
``clk`` (12.9 fF).

``make views-check``, each view against the layout in the small top, largest gap (ps) over setup and
hold, output arrival and latency (figures from the run on the build of p40-32 ahead of the release
run, whose views are the same files bit for bit):

======  ===============  =======================  =====================  ======================
Corner  BUFx4, 4 fF      BUFx4, 12 fF on outputs  BUFx2 on the inputs    BUFx12 on the inputs
======  ===============  =======================  =====================  ======================
SS      within 0.01      1.21 (output)            0.47 (setup)           0.28 (setup)
TT      within 0.01      1.01 (output)            0.54 (hold)            0.51 (hold)
FF      within 0.01      1.16 (output)            0.23 (setup)           0.15 (hold)
======  ===============  =======================  =====================  ======================

In 1.0.1, ``make views-drivers`` read 9.9 ps (``BUFx2``) and 11.0 ps (``BUFx12``) on the long
``psum_data`` wires at SS, outside the bounds. Both planted faults fail the check: the FF view with
``drain_data[7]``'s rising delay scaled by 1.1 (``MISS output_max drain_data[7] rise``, +26.3 ps)
and the FF view whose ``psum_data[269]`` pin carries 32 fF (``MISS setup psum_data[269] rise``,
-30.3 ps, and its hold, +27.6 ps).

Hand-off views
--------------

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 20 15 65

   * - File
     - Size (bytes)
     - SHA-256
   * - ``acb.gds``
     - 124,182,712
     - ``a5ed17b444068d3e52894366bb8d326179a4d25cca28e16cee15e3417464408e``
   * - ``acb.lef``
     - 3,247,629
     - ``35cd664f56cd861bf48589d688d7b684a04cbbfe9b45450b804434a68211730d``
   * - ``acb.sdc``
     - 1,014,632
     - ``117e2357fee5c5441390d33758091fb0708f970e5d2c80c6dec2d77d36ce257b``
   * - ``acb.v``
     - 20,172,266
     - ``82cc9d65fcbc254233489862be123e9186e92ec1682258f49c205694b4820b07``
   * - ``acb_ff.lib``
     - 7,836,250
     - ``3e593e89caa488a95db9625586c6cb479ace46002516d9b7d6f71b416ec363ad``
   * - ``acb_ff.spef``
     - 147,372,379
     - ``8a378265b440a3ba9960e1b44992c6aaed2e3f90430ed749b4e824bca5b63e80``
   * - ``acb_keepout.tcl``
     - 1,565
     - ``9da03453e7a53daa71c686fed5e0a49b95fd0aa8df00b42e97072be20c69355e``
   * - ``acb_overlap.lef``
     - 170
     - ``895ca31cbdbf7452f069ec65c58eb6e43643fe73ccbd2e56ffaa609debb69ce9``
   * - ``acb_ss.lib``
     - 7,660,442
     - ``b908e10c37d1dd116bd8c940f17145c25762aaef28fc63ce317aa734e79e445d``
   * - ``acb_ss.spef``
     - 147,372,379
     - ``8a378265b440a3ba9960e1b44992c6aaed2e3f90430ed749b4e824bca5b63e80``
   * - ``acb_tt.lib``
     - 7,912,167
     - ``3c626c1162bb764e708802942b8119224f43218e845d17d19c310d2a8d33ea8e``
   * - ``acb_tt.spef``
     - 147,372,379
     - ``8a378265b440a3ba9960e1b44992c6aaed2e3f90430ed749b4e824bca5b63e80``
   * - ``placement.rst``
     - 11,171
     - ``3a152b16e05949e43c0f333594a77e032c1795ec0bc3ae815752eb9b0d8c23c2``

SHA-256 of the parasitics without their ``*DATE`` line:

- ``acb_ff.spef``: ``2f4cf5170751959257966913f8e33a121f582a05271bab3aa1bddb23f60b032c``
- ``acb_ss.spef``: ``2f4cf5170751959257966913f8e33a121f582a05271bab3aa1bddb23f60b032c``
- ``acb_tt.spef``: ``2f4cf5170751959257966913f8e33a121f582a05271bab3aa1bddb23f60b032c``

The synthesized netlist (``build/synth/acb.v``) is 1.0's and 1.0.1's bit for bit, SHA-256
``0c54e03e54e5ef558a8bb4f9857f76f65c1238a9ec382fbadfc23cf26df9a418``, since the RTL, the synthesis
script and its settings are unchanged. The final DEF is ``64cbe53f...``, equal to that of layout
p40-32 built before the release run. The LEF files ``acb_overlap.lef`` and
``acb_keepout.tcl`` keep 1.0's checksums, as the outline did not change; every other view is new.

Release 1.0.1 stays rebuildable from its commit: a fresh clone at d378b39 with an empty build
folder, after the first changes of 1.1, synthesised the same netlist (``0c54e03e...``) and ran the
flow to the same final DEF as so-5 (``f1accf25...``, *Release 1.0.1*, "Hand-off views"). Nothing
that a build of d378b39 reads has changed since.

Open at this release
--------------------

- Power at the workload, 110.3 mW against the target of under 108.1 mW (above).
- The bank has a typical timing view only and no layout, and its power is the specified 2.0 mW,
  so paths through it, the power and the drop are estimates.
- The global router's congestion report (``build/pnr/4_congestion_repair.rpt``) lists 6,916 gcells
  over the adjusted capacity by 9,746 tracks in all (1.0: 7,789 gcells), over the bank columns,
  where the port buffers' input wires and the bank pins meet. The adjustment keeps a quarter of
  each layer's tracks out of global routing, so those gcells still have free tracks, and detailed
  routing closed at the first call with no violation.
- The flow's margins at the ports and banks rest on the gaps between its session and sign-off
  measured on these layouts (``runs/p40-14.rst``, ``runs/p40-27.rst``, ``runs/p40-31.rst``); a
  layout could come closer to them.
- The timing model writer's own error reached 8.5 ps at SS on control inputs that fan out into
  gates (setup at ``rst_n``, hold at ``drain_ready``, both on the safe side), up from 5.5 ps.
- The router's detailed placer ignores OVERLAP shapes and the abstract has no SYMMETRY, as in 1.0.

Rebuilding
----------

From a clone of the repository at commit aa42bf3 (``git checkout aa42bf3``), with ``build/`` empty
or a link to an empty folder::

    make signoff SIGNOFF_FLAGS=--release

The flow pins its thread count, and the netlist, the layout and the views come out bit for bit as
listed above. Release 1.0.1 rebuilds from its own commit, d378b39, in the same way.
