Release 1.2
===========

Release 1.2 of the accumulation buffer is a metal-only revision of release 1.1. Its event counters
stop at 0xFFFF instead of wrapping, and ID reads 0xACB00228 (IDENT 0xACB002). Every base layer of
1.1's layout p40-32 is kept, fill included, and only metal and via layers change. The plan, the
netlist terms it uses and its tests are in *Silkworm-ACB revision 1.2: metal-only functional ECO*.
It was built by the release run so-9: ``make signoff SIGNOFF_FLAGS=--release`` at commit ff98795,
from a fresh clone beside the locked files and an empty build folder, which rebuilt 1.1 and 1.2
and signed off both.

Verdict
-------

The run ended ``SIGNOFF PASS acb_eco1: 32 passed; not applicable: antenna, levels`` for 1.2 and
``SIGNOFF PASS acb: 31 passed; not applicable: frozen, antenna, levels`` for 1.1, both with
``--release``, so release 1.2 is signed off and 1.1 still is. For 1.2 the lock ran and passed (the
clone lay beside the locked limits, and ``tb/`` is 1.1's), the frozen table passed 5 of 5 with no
``except``, the goals read 0 cells added, removed, moved or resized and 26 nets rerouted, the
rebuilt views passed 7 of 7, the planted faults 6 of 6 (counters that still wrap and a late bank
write among them) and the record 18 of 18; ``signoff/pending`` was empty. ``runs/so-9.rst`` has
the run.

What changed
------------

- **RTL and testbench as patches.** ``eco/eco1_rtl.patch`` makes each counter's clock-gate enable
  drop its event while the counter is all ones, and changes IDENT. ``eco/eco1_tb.patch`` adds the
  run ``saturate`` and changes the expected ID and counter values of the locked testbench where the
  change alters them. make applies both to a copy under ``build/eco1/src``; ``rtl/`` and ``tb/``
  are 1.1's. The patched RTL is synthesized by the unchanged script into its own netlist
  (``build/eco1/synth/acb.v``), which is the ECO sign-off's ``files.synth``.
- **The ECO stage.** A script on 1.1's final database rewires nine spare cells and one spare tie
  (``eco/eco1_changes.tcl``), routes the 26 nets that it touches alone, with every other net held
  as special wiring, and splices their wiring into the layout. The carry into bit 15 of each
  counter's incrementer reached the clock gate's enable too late (BEAT_ERRORS missed setup at SS
  by 46.0 ps in the first trial), so each enable takes the carry into bit 14 and ANDs bits 14 and
  15 in a NOR2.
- **Sign-off of its own.** ``signoff/acb_eco1.toml`` includes the locked limits and every check of
  1.1's configuration, with the patched RTL and bench, and a frozen table that keeps
  ``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` of 1.1's final DEF.
  Its goals hold cells added, removed, moved and resized at 0 and rerouted nets at 26. No
  ``except`` entry was needed.

Spare cells
-----------

Nine of the 720 spare cells are in use, and the tie cell of ``spare_g25`` holds one more pin low.
711 remain free in 40 groups; *Placement of lanes and banks*, section Spare cells, counts them by
group and kind.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells in use (net driven)
     - Left free
   * - ``spare_g04``
     - ``ao22_0`` (``eco1_id_bit9``), ``aoi21_0`` (``eco1_beat_event``), ``aoi21_1``
       (``eco1_start_event``), ``inv_0`` (``eco1_beat_event_n``), ``inv_1``
       (``eco1_start_event_n``), ``nor2_0`` (``eco1_beat_top``), ``nor2_1`` (``eco1_start_top``)
     - 1 INV, 3 NAND2, 1 NOR2, 2 AOI22, 1 AO22, 2 SDFH
   * - ``spare_g25``
     - ``aoi21_0`` (``eco1_drop_event``), ``nor2_0`` (``eco1_drop_top``); ``tielo`` also holds
       ``_063665_`` pin D low
     - 3 INV, 3 NAND2, 2 NOR2, 1 AOI21, 2 AOI22, 2 AO22, 2 SDFH
   * - the other 38 groups
     - none
     - 18 cells each, as in 1.1

``runs/eco1.png`` (``make eco-picture``) draws the metal and vias that 1.2 adds and removes, over
the ECO layout around the CSR block, with the nine spare cells marked.

Masks
-----

``make eco-masks`` compares 1.1's GDS with 1.2's layer by layer from the top cell
(``flow/gds_layer_diff.py``) and fails if a layer other than metal or via differs. It found 12 of
the GDS's 43 layers changed, the masks to cut again, and every base layer, M1, V0 and the layers
above M7 the same:

=========  ====  =====================  ==============
GDS layer  Mask  Shapes, 1.1 / 1.2      XOR area (um2)
=========  ====  =====================  ==============
20/0       M2    1,025,379 / 1,025,442  0.887
21/0       V1    2,587,589 / 2,587,598  0.037
25/0       V2    377,256 / 377,293      0.068
30/0       M3    771,210 / 771,399      2.390
35/0       V3    165,957 / 166,041      0.055
40/0       M4    353,987 / 354,213      5.598
45/0       V4    120,140 / 120,201      0.047
50/0       M5    233,934 / 234,045      2.245
55/0       V5    45,637 / 45,645        0.012
60/0       M6    116,154 / 116,178      1.210
65/0       V6    46,633 / 46,641        0.008
70/0       M7    50,650 / 50,662        0.365
=========  ====  =====================  ==============

The comparison was seen to fail on a copy of 1.2's GDS with one flop moved by a site
(``make eco-masks-fails``): it named the well, fin, gate, gate-cut, active, implant, LIG, LISD,
threshold and boundary layers.

1.1 against 1.2
---------------

Figures of 1.1 are so-7's and of 1.2 so-9's, both by sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (so-7)
     - 1.2 (so-9)
   * - Setup at SS
     - +18.4 ps
     - +18.4 ps
   * - Hold at SS / TT / FF
     - +14.7 / +12.0 / +5.9 ps
     - +15.0 / +10.8 / +5.5 ps
   * - Port registers' spread at SS / TT / FF
     - 13.5 / 10.3 / 9.9 ps
     - 13.5 / 10.3 / 9.9 ps
   * - Worst register clock-pin slew at TT (limit 60 ps)
     - 47.3 ps
     - 48.8 ps
   * - Static IR drop, VDD / VSS
     - 1.34% / 1.24%
     - 1.34% / 1.24%
   * - Power at the workload (TT, estimate)
     - 110.3 mW
     - 110.3 mW
   * - Placed standard cells after routing
     - 68,085
     - 68,085 (9 spare cells in use)
   * - Wire length
     - 735,453 um
     - 735,780 um
   * - Cells added, removed, moved, resized; nets rerouted
     - none (the base layout)
     - 0, 0, 0, 0; 26
   * - Slice registers off their sites
     - 0 of 6,400 (0.00 um)
     - 0 of 6,400 (0.00 um)
   * - DRC, LVS, router violations
     - clean
     - clean
   * - ID
     - 0xACB00128
     - 0xACB00228

Hold at FF is 0.4 ps lower on 1.2, at the core copy of the CSR reset (``csr_rst_n`` to
``u_csr.core_csr_rst_n``), whose clock leaf runs beside the new wires; that flop's clock pin also
reads 1.5 ps more slew at TT. Both stay inside their limits.

Tests
-----

The patched bench runs every run of 1.1's with the expected values that the change alters, and the
run ``saturate``. The locked tests whose expectations the patch changes are the ID check of every
run and of ``csr``, the model's counters and ID, and the counter walk of ``csr`` after 65,536 and
65,537 events. Sign-off's gate-level simulation ran every run, ``saturate`` with the full count of
real events, on the synthesized and the ECO netlist, so no value was deposited. The planted fault
of counters that still wrap failed the bench. Sign-off's own draw of 50 mutants on the patched RTL
caught all 50 but landed on none of the changed lines, so ``make eco-mutants`` mutates those lines
itself and caught all 23.

Own checks of 1.2 (``make eco-checks``), run after sign-off: the equivalence proof of the ECO
netlist against the patched RTL, the four-state reset simulation on the patched RTL and the ECO
netlist, scan shift through all twelve chains of the ECO netlist, ``views-check`` and its planted
faults on 1.2's views, the outline test, SLVT share, slice sites, and the mask comparison with its
fault. In so-9 every one passed (``eco-mutants`` 23 of 23, ``views-check`` 12 of 12 with both
faults failing, scan shift 12 chains, SLVT 6.20%, slices 0.00 um, masks as above) but the outline
test, which commit ff98795 pointed at an outline file beside the ECO database, where none is
written, so it stopped on the missing file. Commit c278c3e gives it 1.1's floorplan outline, which
the ECO keeps; run on the same build it passed, and both of its planted faults failed it. 1.1's
own checks all passed.

Hand-off views
--------------

1.2's views are in ``build/eco1/handoff``, and their text copies in ``handoff/1.2``; 1.1's stay as
``runs/release-1.1.rst`` lists them. so-9 wrote 1.2's views with these checksums, equal to those of
the build of so-8.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 20 15 65

   * - File
     - Size (bytes)
     - SHA-256
   * - ``acb.gds``
     - 124,206,452
     - ``63a93cb939f010d2a60cfb9fd714fc6edbe95fb73c35ef56560d160246010dd9``
   * - ``acb.lef``
     - 3,246,898
     - ``4cc4380dcb386f5b23c38fc04fc4761616651d18f1743020b28c351c1ba7c0a6``
   * - ``acb.sdc``
     - 1,102,702
     - ``388a2237b96e4b72beaacefa9bbdfada0ca9170021753513df5a40524c36cb3f``
   * - ``acb.v``
     - 20,172,655
     - ``76d407e46a5bffe27737275171befbaa6be985b61e72d8e64efde98494424bbf``
   * - ``acb_ff.lib``
     - 7,836,777
     - ``5816b6f832d71ae05cbcda305bb2c969c61a6acbe0e5c1ac33ad86690add6db9``
   * - ``acb_ff.spef``
     - 147,412,761
     - ``df5f2697347bd144c41bd0ffaed77a3c8039cc38db6013ca13aa68b2e134cbec``
   * - ``acb_keepout.tcl``
     - 1,565
     - ``9da03453e7a53daa71c686fed5e0a49b95fd0aa8df00b42e97072be20c69355e``
   * - ``acb_overlap.lef``
     - 170
     - ``895ca31cbdbf7452f069ec65c58eb6e43643fe73ccbd2e56ffaa609debb69ce9``
   * - ``acb_ss.lib``
     - 7,661,784
     - ``b65729848896d72e32851be8d306e37bd900ed4021c9bc29590254e10b8930c2``
   * - ``acb_ss.spef``
     - 147,412,761
     - ``df5f2697347bd144c41bd0ffaed77a3c8039cc38db6013ca13aa68b2e134cbec``
   * - ``acb_tt.lib``
     - 7,912,064
     - ``4c5b47a4ea2c97333f51c813efe4a111411fa5ca2b7f28af0a977efea569a098``
   * - ``acb_tt.spef``
     - 147,412,761
     - ``df5f2697347bd144c41bd0ffaed77a3c8039cc38db6013ca13aa68b2e134cbec``
   * - ``placement.rst``
     - 12,158
     - ``0b243f179db4317f184a4b755ebd28346b1addfe543a68b6cb961c8eac0c63ee``

SHA-256 of the parasitics without their ``*DATE`` line:

- ``acb_ff.spef``: ``32786376ce2fe500a41025081649159b0e26d6be3d582d513592c82fe7c1ed50``
- ``acb_ss.spef``: ``32786376ce2fe500a41025081649159b0e26d6be3d582d513592c82fe7c1ed50``
- ``acb_tt.spef``: ``32786376ce2fe500a41025081649159b0e26d6be3d582d513592c82fe7c1ed50``

The synthesized netlist of the patched RTL (``build/eco1/synth/acb.v``) has SHA-256
``8e4b7796581109c88e9d57a848256be5f3bc3069af068ba3b0bf1360bee6580e``, and the ECO's final DEF
``00150df172185149c3a06bd5a366754ef84b5a73496ae0fe6e17aaaf85647eac``. 1.1's netlist
(``0c54e03e...``) and final DEF (``64cbe53f...``) came out of the same run bit for bit as in
*Release 1.1*, so 1.1 still rebuilds from this commit.

Open at this release
--------------------

- Power at the workload, 110.3 mW, still misses 1.1's target of under 108.1 mW (*Release 1.1*);
  the ECO adds nothing to it that sign-off resolves.
- Everything else that *Release 1.1* leaves open: the bank's typical-only timing and specified
  power, the congestion over the bank columns, the flow's measured margins, the timing model
  writer's own error, OVERLAP and SYMMETRY.
- 711 spare cells remain for a later fix. Group ``spare_g04``, the nearest to the CSR block, has
  one INV, one NOR2, one AO22 and no AOI21 left.

Rebuilding
----------

From a clone of the repository at commit ff98795, with ``build/`` empty or a link to an empty
folder::

    make signoff SIGNOFF_FLAGS=--release

builds 1.1 into ``build/pnr`` and 1.2 into ``build/eco1``, and signs off both.
