=====================================================
Silkworm-ACB revision 1.2: metal-only functional ECO
=====================================================

Revision 1.2 changes two things of release 1.1 in the metal and via layers
alone. Every base layer of 1.1 (wells, diffusion, poly, gate cuts and the
cells placed on them, fill included) stays as it is, so that only metal and
via masks are cut again.

The change
==========

1. **Saturating event counters.** DROP_COUNT, START_ERRORS and BEAT_ERRORS
   stop at 0xFFFF instead of wrapping to 0.

   * An event that finds its counter at 0xFFFF leaves it at 0xFFFF.
   * The sticky bits OVERFLOW and ERROR, and ``irq``, behave as in 1.1: each
     event still sets its sticky bit, whatever the counter holds.
   * A clear alone gives 0. A clear whose first core cycle also has the
     counter's event gives 1, as in 1.1, because the event wins over the
     clear. This holds at 0xFFFF too.
   * Nothing else changes.

2. **Revision in ID.** IDENT reads 0xACB002 in place of 0xACB001, so ID reads
   0xACB00228 at 40 lanes.

*Silkworm-ACB interface*, section Registers, gives both revisions.

The RTL change
==============

The frozen RTL of 1.1 stays in ``rtl/`` and ``tb/``, so that make still
rebuilds 1.1 bit for bit. The change is a patch, ``eco/eco1_rtl.patch``, which
make applies to a copy of the RTL under the build folder. It touches only
``acb_csr.sv``:

* Each counter's clock-gate enable no longer passes its event when the
  counter is all ones::

      .enable ((result_dropped & ~&drop_count) | clear_drop_count | ~core_csr_rst_n)

  A saturated counter with an event and no clear gets no clock edge and keeps
  0xFFFF. The clear, the reset and the register's own next-state logic are
  unchanged, so a clear with an event still loads 1 and a clear alone loads
  0. The counter's increment is unchanged; it is never reached at 0xFFFF.
* The ID word's constant becomes ``{24'hacb002, 8'(LANES)}``.

The sticky bits take ``result_dropped``, ``start_refused`` and
``beat_refused`` directly, not through the gated enable, so they are
unchanged.

The patched RTL is synthesized by the unchanged synthesis script into its own
netlist, ``build/eco1/synth/acb.v``. That netlist is the ECO sign-off's
``files.synth``: its equivalence check proves the ECO layout against it, and
the RTL check proves the layout against the patched RTL.

The gates that 1.1 already has
==============================

The 1.1 netlist (the final database of layout p40-32) already computes most of
the new terms. Names are the final netlist's. Every counter flop is an
``SDFHx1`` with only QN.

================  ======================  ==============  =================  =================
Counter           Event net (driver)      Inverted event  Carry into bit 14  QN of bits 14, 15
                                                          ``&q[13:0]``
================  ======================  ==============  =================  =================
DROP_COUNT        ``_023811_`` (INV)      ``_020628_``    ``_024898_``       ``_000404_``,
                                                                             ``_000405_``
START_ERRORS      ``_023814_`` (NOR2)     none            ``_024987_``       ``_000420_``,
                                                                             ``_000421_``
BEAT_ERRORS       ``_023809_`` (AND2)     none            ``_024855_``       ``_000388_``,
                                                                             ``_000389_``
================  ======================  ==============  =================  =================

The carries are internal nets of each counter's incrementer. The incrementer's
carry into bit 15 (``&q[14:0]``) would serve as well, but it ends a 15-stage
ripple that starts at flops clocked behind the counter's own clock gate, and
it reaches the gate's enable too late: the first trial of this patch, on that
carry, missed setup at SS by 46.0 ps (BEAT_ERRORS) and 9.1 ps (START_ERRORS).
The carry into bit 14 is one or two stages earlier, and bits 14 and 15 come
straight from their flops.

The enables are ``OR3`` ``_062802_`` (DROP_COUNT, event on pin A), ``OR2``
``_062805_`` (START_ERRORS, event on pin B) and ``OR2`` ``_062799_``
(BEAT_ERRORS, event on pin B), each driving the ICG's ENA.

The ID select ``read_word == 0`` is net ``_024579_`` (``AND2`` ``_063547_``),
which feeds every ID bit that is 1. ``axil_rdata[8]``'s next value is ``OR4``
``_063665_`` with the ID select on pin D. ``axil_rdata[9]``'s next value comes
from ``AO221`` ``_063675_`` (net ``_024707_``) through the hold buffer
``hold9926``; it has no ID term.

The patch onto spare cells
==========================

*Silkworm-ACB specification*, section Spare cells, says how a gate is taken.
Nine gates and one tie, in the order the ECO stage takes them:

.. list-table::
   :header-rows: 1

   * - New net
     - Kind
     - Spare cell
     - Inputs
     - Load
   * - ``eco1_beat_event``
     - AOI21
     - ``spare_g04_aoi21_0``
     - A1 ``_024855_``, A2 ``eco1_beat_top``, B ``eco1_beat_event_n``
     - ``_062799_`` pin B
   * - ``eco1_beat_top``
     - NOR2
     - ``spare_g04_nor2_0``
     - A ``_000388_``, B ``_000389_``
     - the AOI21
   * - ``eco1_beat_event_n``
     - INV
     - ``spare_g04_inv_0``
     - A ``_023809_``
     - the AOI21
   * - ``eco1_start_event``
     - AOI21
     - ``spare_g04_aoi21_1``
     - A1 ``_024987_``, A2 ``eco1_start_top``, B ``eco1_start_event_n``
     - ``_062805_`` pin B
   * - ``eco1_start_top``
     - NOR2
     - ``spare_g04_nor2_1``
     - A ``_000420_``, B ``_000421_``
     - the AOI21
   * - ``eco1_start_event_n``
     - INV
     - ``spare_g04_inv_1``
     - A ``_023814_``
     - the AOI21
   * - ``eco1_drop_event``
     - AOI21
     - ``spare_g25_aoi21_0``
     - A1 ``_024898_``, A2 ``eco1_drop_top``, B ``_020628_``
     - ``_062802_`` pin A
   * - ``eco1_drop_top``
     - NOR2
     - ``spare_g25_nor2_0``
     - A ``_000404_``, B ``_000405_``
     - the AOI21
   * - ``eco1_id_bit9``
     - AO22
     - ``spare_g04_ao22_0``
     - A1 = A2 = ``_024707_``, B1 = B2 = ``_024579_``
     - ``hold9926`` pin A
   * - ``spare_g25_tie``
     - tie
     - ``spare_g25_tielo``
     -
     - ``_063665_`` pin D

The NOR2 of the two QN outputs is ``q14 & q15``, and the AOI21 gives
``~((&q[13:0] & q14 & q15) | ~event)``, the event while the counter is not all
ones. AO22 with its pins paired gives the OR of the old bit 9 and the ID
select. Bit 8 loses the ID term: pin D of its OR4 moves from the ID select to
a spare group's tie net. Since the ID select excludes every other read term,
this is exactly the old bit 8 without ID.

Each gate comes from the group nearest to its load that still has a free cell
of that kind, distance being Manhattan from the load's pin to the group's
origin, and a gate whose load is another gate of the patch is taken after
that gate. The CSR logic stands at x = 112 to 125 um, y = 5 to 9 um. Group
``spare_g04`` (origin 111.834, 14.580 um) is nearest to the enables and has two
AOI21, which go to BEAT_ERRORS and START_ERRORS, the counters with the least
slack. DROP_COUNT takes the AOI21 of ``spare_g25`` (origin 136.674, 12.420 um),
and so does its NOR2. The tie for bit 8 is ``spare_g25``'s, which is 2.4 um
nearer the OR4 than ``spare_g04``'s. The ECO stage prints each choice, and
*Placement of lanes and banks*, section Spare cells, lists the cells in use
and those left.

Nothing that the change replaces is removed: the OR gates and the hold buffer
keep their places and cells, and lose or gain only input connections. No
output is left open, so no ``[[allow]]`` is needed for orphaned logic.

Nets touched
------------

Every net that gains or loses a pin is rerouted whole, and no other:

* 9 new nets, one for each new gate's output;
* 15 nets that gain or lose a pin: the three events (the drop event's
  inverter output loses its OR3 pin and its input gains the AOI21), the
  three carries, the six QN outputs of bits 14 and 15, ``_024707_`` and the ID
  select;
* the tie nets of the two groups whose cells are taken.

That is 26 nets, the bound on ``nets_rerouted`` of the ECO sign-off.

Timing of the new terms
-----------------------

The new enables start at the counter flops, which are clocked behind their own
clock gate, about 30 ps after its CLK pin, and run through the incrementer's
carry chain. The enable's setup is a clock-gating check at the ICG with 37 to
38 ps of library setup. On the flow's extracted timing of the ECO layout at
SS, the worst paths through the new gates are:

=====================  =================  =========  ========
Path through           Endpoint           Setup, SS  Hold, FF
=====================  =================  =========  ========
``eco1_beat_event``    ICG ENA            48.4 ps    114.8 ps
``eco1_start_event``   ICG ENA            16.7 ps    113.3 ps
``eco1_drop_event``    ICG ENA            25.8 ps    108.2 ps
``eco1_id_bit9``       ``axil_rdata[9]``  270.1 ps   39.9 ps
=====================  =================  =========  ========

The new gates' outputs run 0.4 to 23.4 um (``eco1_drop_event`` the longest),
and the rerouted nets 9 to 52 um in all; the longest is the QN output of
DROP_COUNT bit 14, which also carries a scan link. The QN outputs of bits 14 and 15 and the inverted drop event are
also scan-chain links, whose shift paths are timed in the shift mode. Any
miss on a new path is mended with spare cells or by routing only, never with
a new cell.

How the ECO stage works
=======================

The stage is a script on 1.1's final database:

1. Read 1.1's ``6_final.odb``. Lift ``dont_touch`` on the spare cells and
   tie nets that it takes, cut their inputs from the tie net, and connect the
   gates and loads as in the table (``eco/eco1_changes.tcl``). Create the
   nine new nets. Destroy the wiring of the 26 touched nets. Write the edited
   layout as DEF (``flow/eco_edit.tcl``).
2. Route the touched nets alone. In a scratch session read from that DEF,
   every other net is turned into a special net whose shapes are its present
   wires and vias, so that the router sees them as fixed. The touched nets
   are routed globally and in detail around them (``flow/eco_route.tcl``).
   On the ECO this took 11 s and left no violation; the 71,684 held nets
   carry 1,645,717 shapes.
3. Splice the touched nets' new wiring into the edited DEF, which still holds
   every other net's wiring of 1.1 unchanged, and read the result back as the
   ECO's final database (``flow/eco_splice.py``, ``flow/eco_final.tcl``). No
   cell is added, removed, moved or resized, and fill stays as it was.
4. Extract, report timing at SS, TT and FF, check the router's rules and
   write the GDS, as the final stage of 1.1 does.

Sign-off of the ECO
===================

``signoff/acb_eco1.toml`` includes the locked limits of 1.1 and every check of
``signoff/acb.toml``, with the patched RTL and bench, ``files.synth`` from the
patched RTL and a ``[frozen]`` table starting at 1.1's final DEF, keeping
``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``.
Its goals hold ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0 and ``nets_rerouted`` at 26 or fewer. The frozen check
passed without an ``except`` entry: the spare cells are rewired, not added,
moved or resized, and the check read exactly 26 nets rerouted.

The masks to cut again come from ``make eco-masks``, which compares 1.1's GDS
with the ECO's layer by layer and fails if any layer other than metal and via
differs. It lists M2 to M7 and V1 to V6.

Tests
=====

The testbench patch, ``eco/eco1_tb.patch``, adds the run ``saturate`` (263,341
core cycles, about 4 s in Verilator). By real events in RTL simulation, with
no value forced, it walks each counter to 0xFFFF twice:

* START_ERRORS and BEAT_ERRORS by a refused start and a beat outside a layer
  in every cycle, and DROP_COUNT by a long layer against a full buffer, each
  running on past 0xFFFF in consecutive cycles before the first read;
* a read timed to the cycle in which each counter saturates returns 0xFFFF;
* one more event leaves 0xFFFF with the sticky bit and ``irq`` set;
* a clear with an event in the strobe's first core cycle gives 1 from 0xFFFF
  (START_ERRORS, DROP_COUNT) and from a low count, an event in the strobe's
  second core cycle gives 1 after a clear from 0xFFFF (BEAT_ERRORS), a clear
  alone gives 0, and each counter then counts again;
* a CSR reset of the shortest length with all three counters at 0xFFFF, and
  drops and refused starts around both of its edges, leaves 0 (DROP_COUNT
  counts the drops after the reset), and counting starts again from there;
* ID reads 0xACB00228.

The patch changes the expected values of the locked testbench where the change
alters them, and nothing else:

* the ID check of every run and the model's ID (0xACB001 to 0xACB002);
* the model's counters, which stop at 0xFFFF;
* the counter walk of the ``csr`` run, whose reads after 65,536 and 65,537
  events expect 0xFFFF;
* the model books a refused start or beat one cycle before the design counts
  it, so a clear in the next cycle now leaves that counter and ERROR
  undecided, as the model already did for a drop, and a CSR reset clears
  those marks.

The sustained workload, the four-state reset simulation (``make eco-xcheck``)
and the scan shift through every chain (``make eco-scan-sim``) run unchanged on
the patched RTL and on the ECO netlist. Sign-off's gate-level simulation runs
every run of the patched bench, ``saturate`` among them, on the ECO netlist
with the full count, so no value is deposited there.

``make eco-mutants`` builds the bench on 23 mutants of the changed lines (for
each counter the old enable, a clear or a reset blocked at 0xFFFF, other
all-ones terms and saturation at 0xFFFE, and two wrong IDENTs), and ``csr`` or
``saturate`` fails on each. A patch whose counters still wrap is a planted
fault of the ECO sign-off, and fails ``saturate``.
