Release 1.1
===========

Release 1.1 of the accumulation buffer is a new base-layer layout, p40-23, of the frozen RTL,
testbench, outline, pins and floorplan of release 1.0. It has fewer hold buffers, one buffer at
each input pin, the clock entering through a buffer at its pin, and spare cells, so that the fix
after this one can be made in metal only. It was built by the release run so-6: ``make signoff
SIGNOFF_FLAGS="--release --record"`` at commit @COMMIT@, from a fresh clone beside the locked
files and an empty build folder.

Verdict
-------

@VERDICT@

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

@TABLE@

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

@VIEWS@

Hand-off views
--------------

@CHECKSUMS@

Open at this release
--------------------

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

From a clone of the repository at commit @COMMIT@ (``git checkout @COMMIT@``), with ``build/``
empty or a link to an empty folder::

    make signoff SIGNOFF_FLAGS=--release

The flow pins its thread count, and the netlist, the layout and the views come out bit for bit as
listed above. Release 1.0.1 rebuilds from its own commit, d378b39, in the same way.
