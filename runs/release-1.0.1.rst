Release 1.0.1
=============

Release 1.0.1 of the accumulation buffer is release 1.0's layout, p40-13, with timing views that
time like it. Nothing else changed: the RTL, the constraints of the block, the flow and the layout
are those of 1.0, and the GDS, netlist and parasitics are 1.0's (see "Hand-off views"). It was
built by the release run so-5: ``make signoff SIGNOFF_FLAGS=--release`` at commit d378b39, from a
fresh clone and an empty build folder.

Verdict
-------

The run ended ``SIGNOFF PASS acb: 30 passed; not applicable: lock, frozen, antenna, levels``
under the release bars, with every planted fault caught, the rebuilt views equal to the committed
ones (7 of 7) and the figures those of so-4: setup at SS +14.2 ps, hold +5.5 ps (FF), 108.1 mW,
704,045 um of wire. The lock check had nothing to compare in the run's clone, which sat where the
locked limits are not; run on its own on a clone of the same commit beside them, it passed. The
project's own checks passed after sign-off, ``views-check`` at SS, TT and FF among them, and both
of its planted faults failed it. ``signoff/pending`` is empty. ``runs/so-5.rst`` has the run.

What changed
------------

- The views are checked as the top will time them (``make views-check``): in a small top with a
  ``BUFx4_ASAP7_75t_L`` on every input and clock pin and 4 fF on every output, the boundary that
  the block's constraints name, once with the block as its view and once as its final netlist and
  parasitics, flat, by the same timer (OpenSTA) under the same constraints. Every input and output
  port is compared, at SS, TT and FF, within 3 ps a figure and 1.5 ps on each kind's median, with
  no allowance for the pin's wire. A second pass loads every output with 12 fF. Release 1.0's check
  compared the views' tables with the layout timed alone under the functional constraints' driving
  cells, minus their delay, and allowed a third of each input's wire.
- Each view is the router's timing model plus the boundary terms that its writer leaves out
  (``flow/views_boundary.py``), described under "Cause".
- The check has a second planted fault: ``psum_data[269]`` with its 32.1 fF of wire taken out of
  its pin capacitance. The first, one clock-to-output arc 10% slow, stays.
- The parasitics are written with an empty ``*DATE`` line, so the same layout gives the same file.
- ``signoff/pending`` is empty; the integration note no longer asks the top for 9 ps of hold margin.

Cause
-----

All figures in this section are at SS, from ``make views-terms`` on the so-5 build (the three paths
in the flat top, in the router's model and from ideal ramps at the pins; run at commit ebafe60,
which adds the report's timing without derates and changes no release output) and from the small
top's figures of ``make handoff`` there. The "writer's terms" column is the layout timed alone from an
ideal ramp at each pin, with the arrival and slew that the top's driver gives the pin on the view's
pin capacitance: what the model writer characterises. The router's model agrees with those terms
within 0.4 ps on these paths (its own error, "Writer's own error" below).

clk to drain_data[295], late (ps):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Term
     - Layout flat in the top
     - Writer's terms
     - 1.0's check reference
   * - Driver on ``clk``: delay; slew at its output
     - 37.92 on the wire; 49.85
     - 41.66 on 12.94 fF lumped; 45.38
     - 25.44, the ``set_driving_cell`` model; 49.85
   * - ``clk`` port wire to ``clkbuf_0_clk/A``; slew there
     - 8.72; 54.82
     - 6.39 from an ideal ramp; 64.67
     - 0.00; 54.82
   * - Clock tree to ``u_drain.g_pair[2].out_q[39]``
     - 267.91
     - 270.15
     - 267.90
   * - Clock to Q (``SDFHx1``)
     - 109.79
     - 109.79
     - 109.79
   * - Output path and load (``INVx1``, 1.32 fF of wire and 4 fF)
     - 75.32
     - 75.32
     - 75.32
   * - Arrival at ``drain_data[295]`` from the top's ``clk``
     - 499.66
     - 503.31 (the model: 503.66)
     - 478.45, compared as 453.01

Clock latency, latest register of ``clk`` (``u_drain.s3_shift_q[4]``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Term
     - Layout flat in the top
     - Writer's terms
     - 1.0's check reference
   * - Driver on ``clk``
     - 37.92
     - 41.66
     - 25.44
   * - ``clk`` port wire
     - 8.72
     - 6.39
     - 0.00
   * - Clock tree to the register
     - 319.48
     - 321.71
     - 319.48
   * - Latency from the top's ``clk``
     - 366.12
     - 369.76 (the model: 369.57)
     - 344.92, compared as 319.48

psum_data[269] to ``g_lane[8].u_lane.ingress_q[13]`` (setup, rising; hold, falling):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Term
     - Layout flat in the top
     - Writer's terms
   * - Driver on ``psum_data[269]``: delay; slew at its output (setup / hold)
     - 40.54 / 37.28 on the wire; 113.85 / 86.60
     - 68.51 / 58.99 on 32.57 fF lumped; 101.70 / 75.41
   * - Port wire, 85 um to ``hold8235/A``; slew there
     - 70.50 / 61.29; 226.52 / 210.96
     - 56.36 / 50.57 from an ideal ramp; 271.84 / 244.16
   * - ``hold8235`` (``BUFx4_ASAP7_75t_R``)
     - 87.96 / 85.20
     - 95.39 / 90.31
   * - Data at the register's D
     - 199.06 / 183.82
     - 220.32 / 199.92
   * - Clock at the register (setup: early; hold: late)
     - 275.33 / 318.39
     - 278.52 / 322.05
   * - Setup / hold time
     - 23.77 / 8.41
     - 24.07 / 8.09
   * - Setup / hold slack
     - 719.17 / -142.98
     - 700.80 / -130.22 (the model: 700.68 / -130.08)

The term that differs is the top's driver on the block's boundary wire. The writer puts the whole
wire behind a pin on the driver as a lumped capacitance and times the wire from an ideal ramp at
the pin. A real driver sees the wire's resistance shield part of its capacitance (the timer's
effective capacitance is 10.3 of 12.9 fF on ``clk`` and 12.1 of 32.6 fF on ``psum_data[269]``), so
it is faster than on the lumped load: 37.92 against 41.66 ps on ``clk``, 40.54 against 68.51 on
``psum_data[269]``. The wire then takes longer from the real edge than from the ideal ramp (8.72
against 6.39; 70.50 against 56.36), but the ramp leaves a slower edge at the first cell (64.67
against 54.82; 271.84 against 226.52), which costs that cell 2.2 and 7.4 ps. On ``clk`` the sum is
3.6 ps late, the same on every clock-to-output arc and the latency; on ``psum_data[269]`` the data
arrives 21.3 ps late in the model, which makes its setup 18.5 ps pessimistic and its hold 12.8 ps
optimistic. Clock to Q, the output path and the output load agree: the output pin's capacitance
holds its 1.32 fF of wire, and the model's tables count it with the top's 4 fF.

Release 1.0's check saw a larger gap on ``clk`` for another reason. Its reference timed the layout
alone under the functional constraints, whose ``set_driving_cell`` gives the timer a model of the
``BUFx4_ASAP7_75t_L``: 25.44 ps into the port's net, and 0.00 ps for the port wire. The check took
the model's delay off and compared the rest with the views' tables at the port's slew of 49.85 ps,
tables that carry the wire from an ideal ramp and its slower edge. So it compared 453.01 with
462.67 ps on ``drain_data[295]``, and the 8.3 to 9.3 ps that it reported on clock to output, and
the 9.3 ps on the latency of ``clk`` (3.5 to 4.7 on the median of the two clocks), were the port
wire that its reference left out. Like with like, the 1.0 views are 2.0 to 4.0 ps late on clock to
output (medians 2.7 to 3.4 ps) and 1.9 to 3.5 ps on the latency of ``clk``, and up to 19.1 ps off
on setup and 16.5 ps on hold at the long ``psum_data`` wires.

The two ``clk`` arcs of ``drain_data[295]`` in 1.0's ``acb_ss.lib`` differ by about 16 ps, and both
are nominal, as the hand-off note said. Timed alone without derates from an ideal ramp at ``clk``
(``make views-terms``, "nominal"), the layout gives 439.67 ps late (falling output) and 422.49 ps
early (rising), where the model's late and early tables give 440.00 and 422.32 at the same slew and
load. The split is in the layout at one corner: the timer takes each pin's smallest capacitance
for early paths and its largest for late ones, and the launching clock reaches ``out_q[39]`` at
263.37 ps late and 250.22 ps early (the leaf net of ``clkbuf_leaf_23_clk`` carries 18.9 fF early,
25.0 fF late).

The boundary terms and the writer's own error
---------------------------------------------

``flow/views_boundary.py`` takes, for every figure, the model's gap from the layout in two parts:
the boundary term (ideal ramps against the flat top, both timings of the layout) and the writer's
own error (the model against the ideal ramps). Their sum goes into the arcs. At SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Boundary term, median
     - Largest
     - Writer's own error, median
     - Largest
   * - Setup slack, 2,722 edges of input ports
     - -0.84
     - -18.93 ``psum_data[205]``
     - -0.06
     - -10.57 ``rst_n`` fall
   * - Hold slack, 2,722
     - +0.06
     - +16.22 ``psum_data[205]``
     - +0.11
     - -4.76 ``rst_n`` rise
   * - Clock to output, late, 2,690 edges of output ports
     - +3.65
     - +3.75
     - -0.21
     - -1.22
   * - Clock to output, early, 2,690
     - +3.19
     - +3.27
     - -0.25
     - -1.30
   * - Latency, earliest register (``clk``, ``csr_clk``)
     - +1.61
     - +3.19 ``clk``
     - -0.65
     - -1.32 ``clk``
   * - Latency, latest register
     - +1.85
     - +3.64 ``clk``
     - -0.09
     - -0.19 ``clk``

At TT and FF the terms are alike and smaller: the boundary term on setup reaches -12.5 ps (TT)
and -7.9 ps (FF), the writer's own error -4.1 ps (TT) and -3.5 ps (FF) on the hold of ``rst_n``.

The writer's own error is small except on a few control inputs of wide fanout: ``rst_n`` setup on
the falling edge is 10.6 ps pessimistic and its hold 4.8 ps, ``axil_*valid`` setup about 5 ps and
``drain_ready`` hold 3.8 ps, all on the safe side. The views take these too, so at the specified
boundary they agree with the layout by construction.

Before and after
----------------

Views against the layout in the small top, median and largest gap in ps (view minus layout; for
setup and hold a positive gap is an optimistic view):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS, 1.0 views
     - SS, 1.0.1
     - TT, 1.0 views
     - TT, 1.0.1
     - FF, 1.0 views
     - FF, 1.0.1
   * - Setup slack
     - -0.86 / -19.08
     - 0.00 / 0.00
     - -0.82 / -12.42
     - 0.00 / 0.00
     - -0.50 / -7.75
     - 0.00 / 0.00
   * - Hold slack
     - +0.08 / +16.46
     - 0.00 / 0.00
     - +0.09 / +10.36
     - 0.00 / 0.00
     - +0.02 / -6.84
     - 0.00 / 0.00
   * - Clock to output, late
     - +3.44 / +4.00
     - 0.00 / 0.00
     - +3.32 / +3.76
     - 0.00 / 0.00
     - +3.31 / +3.61
     - 0.00 / 0.00
   * - Clock to output, early
     - +2.93 / +3.31
     - 0.00 / 0.00
     - +2.72 / +2.97
     - 0.00 / 0.00
     - +2.85 / +3.06
     - 0.00 / 0.00
   * - Latency, earliest
     - +0.96 / +1.86
     - 0.00 / 0.00
     - +1.48 / +2.95
     - 0.00 / 0.00
     - +1.50 / +2.98
     - 0.00 / 0.00
   * - Latency, latest
     - +1.76 / +3.45
     - 0.00 / 0.00
     - +1.70 / +3.41
     - 0.00 / 0.00
     - +1.70 / +3.41
     - 0.00 / 0.00
   * - Misses of 3 ps or of a median over 1.5 ps
     - 5,361
     - 0
     - 4,407
     - 0
     - 3,689
     - 0

The "1.0 views" columns are the router's models of so-5, which equal release 1.0's views but for
their first line. Release 1.0's own check read clock to output +8.0 to +9.3 ps and latency +3.5 to
+4.7 ps on its medians against its driving-cell reference (see "Cause"), and setup and hold within
2.6 ps, with an allowance of a third of each input's wire.

Other drivers
-------------

``make views-drivers`` on the so-5 build times the SS view and the layout in the small top with
other cells on the inputs or another load on the outputs:

.. list-table::
   :header-rows: 1

   * - Inputs driven by, outputs loaded with
     - Setup slack, median / largest
     - Hold slack
     - Clock to output, late / early
     - Latency
     - Misses
   * - ``BUFx2_ASAP7_75t_L``, 4 fF
     - -0.51 / -9.86 ``psum_data[269]``
     - +0.38 / +8.88 ``psum_data[269]``
     - -0.50 / -0.64
     - within 0.63
     - 303
   * - ``BUFx12_ASAP7_75t_L``, 4 fF
     - +0.32 / +10.99 ``psum_data[269]``
     - -0.27 / -10.03 ``psum_data[269]``
     - -0.04 / -0.04
     - within 0.03
     - 870
   * - ``BUFx4_ASAP7_75t_L``, 40 fF
     - +0.00 / +2.91 ``axil_rready``
     - +0.00 / +0.00
     - -2.25 / -2.03
     - within 0.00
     - 0 (passes)

A weaker driver makes the views pessimistic on setup and optimistic on hold at the long
``psum_data`` wires, a stronger one the other way round; clock to output and the latency stay
within 0.7 ps, since the clock pin's wire is short. The misses are all on ``psum_*`` inputs. The
boundary terms are constant offsets taken at the specified driver, so they do not follow a pin's
slew; taking them at several drivers and indexing them by the slew would, and input buffers at the
west edge would take the long wires off the pins.

Hand-off views
--------------

All are written into ``build/handoff`` by so-5 from its final database, listed by ``make
release-record`` on that build. The text views are also committed under ``handoff/``, and
sign-off's ``rebuilt`` check found them equal to the ones built (7 of 7); the committed Liberty
views equal the built ones byte for byte.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 20 15 65

   * - File
     - Size (bytes)
     - SHA-256
   * - ``acb.gds``
     - 122,849,418
     - ``a2c12bfd736f226866f2630be995554515a4429f433aa7069016bbdc985e55f3``
   * - ``acb.lef``
     - 3,792,570
     - ``89678bab89829bbac1f327aa198d81415084f32357aff9c3c2bf47621b0bdf52``
   * - ``acb.sdc``
     - 1,029,818
     - ``0c54b8e76437eb13759f8d8796dbc6376415fbf6c9821760c7dca09d2531fbe8``
   * - ``acb.v``
     - 20,044,947
     - ``84341663179921054b65816830fa44d92c735110e858c33b52040f620830bbb8``
   * - ``acb_ff.lib``
     - 7,823,004
     - ``077ba420298c81bc283d207a774f55b00633b7cf6d826780645f446b18ea798c``
   * - ``acb_ff.spef``
     - 145,051,998
     - ``95162f3cdd958a091d8935cbdf4d23d0db264752dadd639aa4ae5f822c44cfb4``
   * - ``acb_keepout.tcl``
     - 1,565
     - ``9da03453e7a53daa71c686fed5e0a49b95fd0aa8df00b42e97072be20c69355e``
   * - ``acb_overlap.lef``
     - 170
     - ``895ca31cbdbf7452f069ec65c58eb6e43643fe73ccbd2e56ffaa609debb69ce9``
   * - ``acb_ss.lib``
     - 7,952,805
     - ``93bbe8e62b66e438ba75ea4025b207233b1bee449317302984fbb21275994474``
   * - ``acb_ss.spef``
     - 145,051,998
     - ``95162f3cdd958a091d8935cbdf4d23d0db264752dadd639aa4ae5f822c44cfb4``
   * - ``acb_tt.lib``
     - 7,918,657
     - ``4a618cb727e2865f6ba4dbc061deb4a05e45a4084435134076cb8d3001d01424``
   * - ``acb_tt.spef``
     - 145,051,998
     - ``95162f3cdd958a091d8935cbdf4d23d0db264752dadd639aa4ae5f822c44cfb4``
   * - ``placement.rst``
     - 5,312
     - ``2a354c2d745cbc483f8a3a251bf743909580ac40ff437092b712c7612e5559e6``

SHA-256 of the parasitics without their ``*DATE`` line:

- ``acb_ff.spef``: ``50a961e96f95823b3731bf2a29d65871a20ed03826aa957df127b2c9df6eefcc``
- ``acb_ss.spef``: ``50a961e96f95823b3731bf2a29d65871a20ed03826aa957df127b2c9df6eefcc``
- ``acb_tt.spef``: ``50a961e96f95823b3731bf2a29d65871a20ed03826aa957df127b2c9df6eefcc``

Against release 1.0 (*Release 1.0*, "Hand-off views"): ``acb.gds``, ``acb.v``, ``acb.lef``,
``acb.sdc``, ``acb_overlap.lef``, ``acb_keepout.tcl`` and ``placement.rst`` have 1.0's checksums,
and the final DEF too (``f1accf25...``). The three SPEF files differ from 1.0's only in their
``*DATE`` line, which held the time of 1.0's extraction ("19:09:29 Friday December 25, 2026") and
is now empty: without that line both releases' parasitics have the checksum ``50a961e9...`` above,
so the parasitics are 1.0's, while the files' own checksums cannot equal 1.0's. The three Liberty
views are the ones that changed.

Open at this release
--------------------

- The views are exact at the boundary of the block's constraints. With other input drivers the
  long ``psum_data`` wires part by up to 11 ps ("Other drivers"); the integration note asks the top
  for ``BUFx4_ASAP7_75t_L`` or an equal driver at those pins, or the margin. Input buffers at the
  west edge in a later layout would take the long wires off the pins.
- The bank has a typical timing view only and no layout, and its power is the specified 2.0 mW,
  so paths through it, the power and the drop are estimates.
- 5,828 hold buffers sit on scan paths (``runs/p40-12.rst``).

Rebuilding
----------

From a clone of the repository, at commit d378b39 (``git checkout d378b39``; the tag
``v1.0.1`` names the commit that records the release, where a clone has tags), with ``build/``
empty or a link to an empty folder::

    make signoff SIGNOFF_FLAGS=--release

The flow pins its thread count, and the netlist, the layout and the views come out bit for bit as
listed above. ``make release-record`` prints the checksum table again.
