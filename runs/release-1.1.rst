Release 1.1 (not signed off)
============================

Release 1.1 of the accumulation buffer is a new base-layer layout, p40-23, of the frozen RTL,
testbench, outline, pins and floorplan of release 1.0. It has fewer hold buffers, one buffer at
each input pin, the clock entering through a buffer at its pin, and spare cells, so that the fix
after this one can be made in metal only. It was built by the release run so-6: ``make signoff
SIGNOFF_FLAGS=--release`` at commit d96f701, from a fresh clone beside the locked files and an
empty build folder, after its figures had been recorded by a run of their own.

Verdict
-------

The run ended ``SIGNOFF FAIL acb (not signed off): 30 passed; failed: clocks; not applicable:
frozen, antenna, levels``. The failing items are ``slew/func/TT`` and ``slew/shift/TT``: two clock
pins on the leaf net ``clknet_leaf_0__022180_`` (11 sinks behind one ``BUFx12``, 54 um wide) see
63.0 ps of slew at TT against 60 ps. So release 1.1 is not signed off, and 1.0.1 stays the release
to use; the item is listed in ``signoff/pending``. Every other check passed: the lock (which ran,
the clone lying beside the locked limits), the rebuilt views (7 of 7), the planted faults (5 of 5),
the record (18 of 18), timing with setup +14.1 ps at SS and hold +5.0 ps at FF, electrical, DRC,
LVS and the drop. ``runs/so-6.rst`` has the run. Sign-off refuses ``--record`` with ``--release``,
so ``runs/signoff.csv`` was written first by ``signoff run --only placement,routing,power,slack
--record`` on the same layout (commit 967ebf7, whose sources are d96f701's).

The candidate layouts were judged with ``signoff run --only slack,electrical`` (7 to 9 minutes);
the clocks check, which takes about an hour, first ran here. No earlier layout had come within
15 ps of the clock slew limit (so-5: 44.0 ps). The next layout needs a clock slew target in the
flow, or leaf nets split past about 30 um, and ``--only clocks`` before the release run.

What changed
------------

- **Scan chains against the tree.** Once the clock tree stands, each run of one clock inside a
  chain is ordered again, leaf net by leaf net, the flop that sees the clock latest first, the
  leaves in windows of four, latest first (``flow/scan_reorder.tcl``). Chain membership and length
  (1,734 or 1,735 flops), the lockup latch and the first and last flop of every run stay. Links
  whose capturing flop sees the clock after its launching flop fell from 10,709 to 941 at FF, and
  hold cells on scan paths from 5,828 to 321.
- **Port budgets as sign-off sees them.** The flow's session reads input hold ends up to 8.5 ps
  better than sign-off (p40-13) with the same reference rule, because the two extractions and
  driver models read the long wires differently, end by end; the reference registers themselves
  differ by at most 3.3 ps, and on the safe side at SS. So the inputs get a hold margin of their
  own, 4 ps on top of the common 6 ps, derived in ``runs/p40-14.rst`` from ``make
  port-hold-gap``. Outputs read 3 to 32 ps worse in the flow, the safe side, and keep none.
- **A buffer at each input pin.** Every input but the clocks drives one buffer at its pin: the
  control inputs their fixed ``BUFx12f`` as before, the others a ``BUFx2``, or a ``BUFx4`` where
  the farthest load lies over 60 um away, which the repairs size and repeat behind. ``clk`` enters
  through a ``BUFx12f`` at its pin, ``csr_clk`` through a delay buffer at its pin.
- **Delay cells for hold.** The kit's RVT delay cells ``HB1xp67`` to ``HB4xp67`` are allowed for
  hold repair alone; they routed with no violation and passed sign-off's rule deck
  (``runs/p40-16.rst``). 1,380 of the 1,496 hold cells are delay cells. SLVT stays under the cap.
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
- **Views.** Written again from p40-23. ``views-check`` has two more passes, with a
  ``BUFx2_ASAP7_75t_L`` and a ``BUFx12_ASAP7_75t_L`` on every input and clock pin, within the same
  3 ps and 1.5 ps. Its planted pin fault is now a view whose ``psum_data[269]`` still carries the
  32 fF wire that its port buffer hides.

The records of the trials are ``runs/p40-14.rst`` to ``runs/p40-23.rst``, failed ones included.

Against release 1.0.1
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (so-5, layout p40-13)
     - 1.1 (so-6, layout p40-23)
   * - Setup at SS
     - +14.2 ps
     - +14.1 ps
   * - Hold at SS / TT / FF
     - +18.6 / +11.4 / +5.5 ps
     - +17.5 / +11.6 / +5.0 ps
   * - Port registers' spread at SS / TT / FF
     - 18.8 / 13.4 / 11.0 ps
     - 14.3 / 10.6 / 9.1 ps
   * - Hold cells (delay cells among them)
     - 9,934 (none)
     - 1,496 (1,380)
   * - Placed standard cells after routing (spare cells among them)
     - 74,193 (none)
     - 67,980 (720)
   * - Cell area
     - 12,699.7 um2
     - 12,311.0 um2
   * - Wire length
     - 704,045 um
     - 752,867 um
   * - Power at the workload (TT, estimate)
     - 108.1 mW
     - 111.5 mW
   * - SLVT share
     - 4.79%
     - 6.56%
   * - Static IR drop, VDD / VSS
     - 1.57% / 1.39%
     - 1.41% / 1.49%
   * - Input pin capacitance, ``psum_data[269]`` / ``clk`` (SS)
     - 32.6 / 12.9 fF
     - 0.73 / 2.5 fF
   * - Views against the layout with a ``BUFx2`` or ``BUFx12`` on the inputs
     - up to 11.0 ps apart
     - within 0.4 ps

Hold cells by where they sit
----------------------------

From ``build/pnr/6_final_hold_buffers.txt`` (``flow/hold_buffers.tcl``, which traces through port
and repair buffers; p40-13 counted again with it):

=============================  =========  =========
Where                          1.0.1      1.1
=============================  =========  =========
scan paths                     5,828      321
psum inputs                    2,566      788
register to register           970        142
between the clocks             291        144
other inputs                   172        58
outputs                        58         0
bank inputs                    49         43
all                            9,934      1,496
=============================  =========  =========

Of the 2,566 hold buffers at the psum inputs, 1,778 are gone: the port buffer's delay and the
delay cells replace them, after paying for the inputs' 4 ps margin. The remaining 788 pad ingress
registers that see the clock after the reference register, which the interface's zero minimum
input delay asks for.

Input slew
----------

Worst slew at SS, from the corner report (``build/pnr/6_final_SS.txt``; p40-13 by the same
report on its database):

==================================================  ===================================  ===================================
Where                                               1.0.1 (p40-13)                       1.1 (p40-23)
==================================================  ===================================  ===================================
at the first cell that an input pin drives          236.4 ps, ``psum_data[269]`` at      33.9 ps, ``drain_ready`` at its
                                                    ``hold8235/A`` (85 um of bare wire)  port buffer
behind that cell                                    284.3 ps (``scan_in[1]``)            289.5 ps (``psum_data[635]`` at
                                                                                         ``ingress_q[27]/D``)
==================================================  ===================================  ===================================

Timing views
------------

The boundary terms that ``flow/views_boundary.py`` adds to the router's model, view minus layout,
largest at each corner (``build/handoff/work/top/boundary_CORNER.txt``):

=================================  ===========================  ===========================
Term                               1.0.1 (p40-13) SS / TT / FF  1.1 (p40-23) SS / TT / FF
=================================  ===========================  ===========================
setup, inputs                      -18.9 / -12.5 / -7.9 ps      -0.9 / -0.8 / -0.9 ps
hold, inputs                       +16.2 / +10.4 / +6.4 ps      +0.7 / +0.6 / +0.7 ps
clock to output, late              +3.8 / +3.4 / +3.4 ps        +0.3 / +0.2 / +0.2 ps
clock latency, late                +3.6 / +3.3 / +3.3 ps        +0.2 / +0.2 / +0.2 ps
all offsets, range                 -19.1 to +16.5 ps (SS)       -5.7 to +1.8 ps (SS)
=================================  ===========================  ===========================

With a buffer at every pin the boundary term falls to under a ps; what is left in the offsets is
the writer's own error, largest on control inputs that fan out into gates (setup -5.5 ps at
``axil_arvalid``, hold -4.8 ps at ``drain_ready``, both at SS, both on the safe side). The input
pins' capacitance is the buffer's pin and a short wire: 0.73 fF on ``psum_data[269]`` (32.6 fF in
1.0.1) and 2.5 fF on ``clk`` (12.9 fF).

``make views-check``, each view against the layout in the small top, largest gap (ps) over setup and
hold, output arrival and latency (figures from the run on the build of p40-23 ahead of the release run, whose views are
the same files bit for bit; so-6's own checks ran the same 12 passes and passed):

======  ===============  =======================  =====================  ======================
Corner  BUFx4, 4 fF      BUFx4, 12 fF on outputs  BUFx2 on the inputs    BUFx12 on the inputs
======  ===============  =======================  =====================  ======================
SS      within 0.01      1.91 (output)            0.37 (setup)           0.23 (setup)
TT      within 0.01      1.77 (output)            0.24 (setup)           0.16 (setup, hold)
FF      within 0.01      1.37 (output)                   0.25 (setup)                 0.15 (setup)
======  ===============  =======================  =====================  ======================

In 1.0.1, ``make views-drivers`` read 9.9 ps (``BUFx2``) and 11.0 ps (``BUFx12``) on the long
``psum_data`` wires at SS, outside the bounds. Both planted faults fail the check: the FF view with
``drain_data[7]``'s rising delay scaled by 1.1 (``MISS output_max drain_data[7] rise``, +26.3 ps)
and the FF view whose ``psum_data[269]`` pin carries 32 fF (``MISS setup psum_data[269] rise``,
-32.6 ps, and its hold, +29.7 ps).

Hand-off views
--------------

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 20 15 65

   * - File
     - Size (bytes)
     - SHA-256
   * - ``acb.gds``
     - 126,713,792
     - ``5c5831074996a8473ee893985201c4e6fd914aa6ae694d655db7d2388044a8c5``
   * - ``acb.lef``
     - 3,603,819
     - ``1e42c5dbaa6dcada4adb5ef19018f795004fc1f3389103891b9f11b5bd0129ba``
   * - ``acb.sdc``
     - 1,028,522
     - ``58e9177b00ca124d5161ef9823c6784ca50f4d232a2afd3e21479341cca8c082``
   * - ``acb.v``
     - 20,173,045
     - ``116dc0ee41ff7d49b80f7ddae54ba31130e7681d72e6bc70180f5b26087eeb82``
   * - ``acb_ff.lib``
     - 7,811,574
     - ``ba6bf350685221b18dde79a9b02a4fccf836a22209eb43c3cadfbe80a9b35e35``
   * - ``acb_ff.spef``
     - 151,119,264
     - ``062aa631e9a7e960c8be8a110b698cf4dd32d594dd04afc97a3f08960cb1cb27``
   * - ``acb_keepout.tcl``
     - 1,565
     - ``9da03453e7a53daa71c686fed5e0a49b95fd0aa8df00b42e97072be20c69355e``
   * - ``acb_overlap.lef``
     - 170
     - ``895ca31cbdbf7452f069ec65c58eb6e43643fe73ccbd2e56ffaa609debb69ce9``
   * - ``acb_ss.lib``
     - 7,678,579
     - ``a4f4867992a4006a00f43994cd26e8dde5a71f8cc69906bd8abbcdae868b87aa``
   * - ``acb_ss.spef``
     - 151,119,264
     - ``062aa631e9a7e960c8be8a110b698cf4dd32d594dd04afc97a3f08960cb1cb27``
   * - ``acb_tt.lib``
     - 7,892,275
     - ``1318e53ed83434ba768187f4fd738b468d4b6ab4a385481cc1d6eb07882ee804``
   * - ``acb_tt.spef``
     - 151,119,264
     - ``062aa631e9a7e960c8be8a110b698cf4dd32d594dd04afc97a3f08960cb1cb27``
   * - ``placement.rst``
     - 11,171
     - ``c296fe74fdfea8fe5995d150900b3eae6e089196bc81e4a6ad35935ac152b959``

SHA-256 of the parasitics without their ``*DATE`` line:

- ``acb_ff.spef``: ``fab66df5328609a21888b0d1ba27de46147ebbe356b338c4250ac0aed79e4cc4``
- ``acb_ss.spef``: ``fab66df5328609a21888b0d1ba27de46147ebbe356b338c4250ac0aed79e4cc4``
- ``acb_tt.spef``: ``fab66df5328609a21888b0d1ba27de46147ebbe356b338c4250ac0aed79e4cc4``

The synthesized netlist (``build/synth/acb.v``) is 1.0's and 1.0.1's bit for bit, SHA-256
``0c54e03e54e5ef558a8bb4f9857f76f65c1238a9ec382fbadfc23cf26df9a418``, since the RTL, the synthesis
script and its settings are unchanged. The final DEF is ``0b32bb7a...``, equal to that of layout
p40-23 built before the release run from the same sources. The LEF files ``acb_overlap.lef`` and
``acb_keepout.tcl`` keep 1.0's checksums, as the outline did not change; every other view is new.

Release 1.0.1 stays rebuildable from its commit: a fresh clone at d378b39 with an empty build
folder, after these changes, synthesised the same netlist (``0c54e03e...``) and ran the flow to the
same final DEF as so-5 (``f1accf25...``, *Release 1.0.1*, "Hand-off views").

Open at this release
--------------------

- Clock-pin slew at TT: 63.0 ps at two pins against 60 ps (above); release 1.1 is not signed off.
- Power at the workload rose from 108.1 to 111.5 mW. The hold cells take 0.36 mW where 1.0.1's
  took 2.53 mW, but the port buffers now drive the long input wires, whose switching (3.2 of their
  3.8 mW) the top's drivers carried before, and the reordered scan links add about 28,800 um of
  wire between cells (52,900 um against 24,100 um, measured cell to cell), which loads the flops'
  QN nets in functional operation too; the wire length rose by 48,800 um. Both from sign-off's
  power report by instance (estimates, as the bank's power is the specified one). A reorder
  bounded by link length would take back part of the wire.
- The bank has a typical timing view only and no layout, and its power is the specified 2.0 mW,
  so paths through it, the power and the drop are estimates.
- Global routing still reads about 9,200 gcell edges over the adjusted capacity over the bank
  columns, all with free tracks; detailed routing closes, once at the second call (p40-19).
- The flow's hold margin rests on the gap between its session and sign-off measured on these
  layouts (``runs/p40-14.rst``, ``runs/p40-19.rst``); hold repair of misses only leaves the ends at
  that margin, so sign-off's closest hold end is +5.0 ps at FF.
- The router's detailed placer ignores OVERLAP shapes and the abstract has no SYMMETRY, as in 1.0.

Rebuilding
----------

From a clone of the repository at commit d96f701 (``git checkout d96f701``), with ``build/``
empty or a link to an empty folder::

    make signoff SIGNOFF_FLAGS=--release

The flow pins its thread count, and the netlist, the layout and the views come out bit for bit as
listed above. Release 1.0.1 rebuilds from its own commit, d378b39, in the same way.
