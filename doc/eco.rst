==========================
Silkworm-ACB revision 1.2
==========================

Revision 1.2 changes two things of release 1.1 in the CSR block. It is built
on 1.1's layout, with 38 gates added at the end of routing, and keeps 1.1's
outline, pins and pin order, so the NPU top's floorplan stays.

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

The RTL of 1.1 stays in ``rtl/``. The change is a patch,
``eco/eco1_rtl.patch``, which make applies to a copy of the RTL under the
build folder. It touches only ``acb_csr.sv``:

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
netlist, ``build/eco1/synth/acb.v``, which sign-off and the bench read. The
layout is 1.1's: ``make eco-final`` runs 1.1's flow on 1.1's netlist into
``build/eco1/pnr``, which comes out as 1.1's layout up to the end of routing,
and there adds the 38 gates of ``eco/eco1_gates.tcl`` (``flow/eco_gates.tcl``)
inside an incremental global route, before the last detailed route. They read
only register outputs, the clock-gate enables and the result register's D
inputs, all by the RTL's names:

* each counter's clock-gate enable becomes ``enable & (~all_ones | clear |
  ~core_csr_rst_n)``, which equals 1.2's ``(event & ~all_ones) | clear |
  ~core_csr_rst_n``; ``all_ones`` comes from the counter's QN outputs, and
  ``clear`` from ``write_pulse``, ``write_seen`` and ``write_word``;
* bits 8 and 9 of the read data take the ID word's select, ``read_word ==
  0``: bit 8 is cleared and bit 9 set by it.

The equivalence check (``make eco-equiv``) proves the final netlist equal to
1.2's RTL. 1.2 then draws what 1.1 draws: a layout of its own, from its own
netlist, drew about 1.3 mW more at the workload, from its clock tree and hold
repair (``runs/drivers-and-power.rst``).

Sign-off
========

``signoff/acb_eco1.toml`` includes the locked limits of 1.1 and every check of
``signoff/acb.toml``, with the patched RTL and bench, ``files.synth`` from the
patched RTL, and a ``[frozen]`` table starting at 1.1's final DEF that keeps
``pins``, ``pin_order`` and ``outline``. Its planted faults of the layout
checks are planted in 1.2's own build folder.


Tests
=====

The testbench patch, ``eco/eco1_tb.patch``, applied after
``tb/acb_tb_fixes.patch``, adds the run ``saturate`` (263,341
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
the patched RTL and on 1.2's netlist. Sign-off's gate-level simulation runs
every run of the patched bench, ``saturate`` among them, on 1.2's netlist
with the full count, so no value is deposited there.

``make eco-mutants`` builds the bench on 23 mutants of the changed lines (for
each counter the old enable, a clear or a reset blocked at 0xFFFF, other
all-ones terms and saturation at 0xFFFE, and two wrong IDENTs), and ``csr`` or
``saturate`` fails on each. A patch whose counters still wrap is a planted
fault of 1.2's sign-off, and fails ``saturate``.
