========================
Silkworm-ACB integration
========================

``acb`` is the accumulation buffer of one matrix core. It has 40 lanes in 20
banks of ``fakeregfile_128x64`` and runs at 1.5 GHz in ASAP7. It is hardened
once as a flat block and placed 16 times in the NPU, each copy with its vector
unit in the notch of its L-shaped outline. Its ports, registers and
cycle-level rules are in *Silkworm-ACB interface*, and its architecture,
floorplan and grid in *Silkworm-ACB specification*.

Unless another run is named, the figures below are release 1.1's, from the
release run so-14 on layout p40-34 (*so-14: release run of releases 1.1 to
1.4, 1.2 on 1.1's layout*), where every check of sign-off passed in both modes
at SS, TT and FF. The same run signed off releases 1.2, 1.3 and 1.4, and
`Releases`_ gives the figures of each.

Releases
========

The four releases share the interface, the edges of the L and the pin order.
1.2 and 1.3 keep 1.1's outline and pins, and 1.4 has a smaller L with one pin
fewer, so the top gives it a slot of its own. Each release's lane note in
``handoff/`` places its banks and pins. The figures below come from the
release run so-14, which signed off the four releases as they stand. 1.2 is
1.1's layout with 38 gates added at the end of routing (e3), so its clock tree
and port registers are 1.1's, and its clock figures below differ from 1.1's by
0.1 ps at most. The insertion
delay is the mean clock arrival at the port registers, and the distance is
the largest of any port register from that mean, against a limit of a twentieth
of its clock's period.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (layout p40-34)
     - 1.2 (layout e3)
     - 1.3 (layout g10)
     - 1.4 (layout r3)
   * - ``clk``, ``csr_clk`` period
     - 666.667, 1,333.333 ps
     - 666.667, 1,333.333 ps
     - 606.061, 1,212.121 ps
     - 666.667, 1,333.333 ps
   * - Port budgets: ``psum_*``, ``drain_*``, sideband, ``axil_*``
     - 300, 267, 333, 733 ps
     - 300, 267, 333, 733 ps
     - 272.7, 242.4, 303.0, 666.7 ps; ``csr_rst_n`` and ``irq`` timed against ``clk``
     - 300, 267, 333, 733 ps
   * - Insertion delay of ``clk`` at SS / TT / FF
     - 288.2 / 213.2 / 170.1 ps
     - 288.3 / 213.2 / 170.2 ps
     - 305.1 / 224.6 / 178.5 ps
     - 279.3 / 207.5 / 166.9 ps
   * - Insertion delay of ``csr_clk`` at SS / TT / FF
     - 288.7 / 212.6 / 167.7 ps
     - 288.8 / 212.6 / 167.7 ps
     - 314.5 / 231.2 / 182.0 ps
     - 291.9 / 214.7 / 169.3 ps
   * - Port registers' largest distance from the mean, ``clk``, SS / TT / FF
     - 23.0 / 18.5 / 16.8 ps
     - 23.0 / 18.5 / 16.8 ps
     - 12.6 / 11.6 / 11.3 ps
     - 15.8 / 11.9 / 11.5 ps
   * - Port registers' largest distance from the mean, ``csr_clk``, SS / TT / FF
     - 5.8 / 4.1 / 3.4 ps
     - 5.7 / 4.1 / 3.4 ps
     - 4.1 / 3.5 / 3.1 ps
     - 3.2 / 2.6 / 2.3 ps
   * - Static drop, VDD / VSS
     - 1.81% (12.7 mV) / 1.45% (10.1 mV)
     - 1.81% (12.7 mV) / 1.45% (10.1 mV)
     - 1.66% (11.6 mV) / 1.46% (10.2 mV)
     - 1.39% (9.7 mV) / 1.54% (10.8 mV)
   * - Outline
     - 252.72 x 145.80 um less a 126.36 x 72.36 um notch
     - 1.1's
     - 1.1's
     - 245.16 x 141.48 um less a 122.04 x 70.20 um notch
   * - Signal pins
     - 2,714
     - 2,714, 1.1's order
     - 2,714, 1.1's order
     - 2,713 (``drain_row`` has 6 bits), 1.1's edges and order

Clocks
======

===========  ============  ========================================
Port         Period        Source
===========  ============  ========================================
``clk``      666.667 ps    the core clock, 1.5 GHz
``csr_clk``  1,333.333 ps  ``clk`` divided by two outside the block
===========  ============  ========================================

The rising edges of ``csr_clk`` coincide with every other rising edge of
``clk``. The top must deliver the two clocks to the block's ports with those
coinciding edges within 20 ps of each other, at every corner and in both
modes. The block's constraints add exactly those 20 ps to every path between
the two clocks (40 ps of setup and 28 ps of hold uncertainty, against 20 ps
and 8 ps elsewhere), so a larger offset at the ports is not covered. In the
shift mode both ports carry the same 100 MHz scan clock.

The insertion delay of each clock is the mean clock arrival at its port
registers, the 2,618 registers on ``clk`` and the 206 on ``csr_clk`` that face
a port. The top keeps the two port edges within 20 ps and takes the difference
between the insertion delays from the timing views; it does not offset the
ports to balance it. The insertion delays are the same in the shift mode.

======  ==============  ==============
Corner  ``clk``         ``csr_clk``
======  ==============  ==============
SS      288.3 ps        288.7 ps
TT      213.2 ps        212.6 ps
FF      170.2 ps        167.7 ps
======  ==============  ==============

The port registers stay close to that mean. The largest distance on ``clk`` is
22.9 ps at SS (18.5 ps at TT, 16.7 ps at FF), against the 33.3 ps that
sign-off allows. On ``csr_clk`` it is 5.8 ps at SS against 66.7 ps.

Port budgets
============

A budget is the neighbour's share of the period. Once the clock tree is built
it counts from the mean clock arrival at the port registers above, and before
the tree from the ideal clock edge. An input budget is the latest time after
that arrival at which the data may reach the pin, and an output budget is the
time the neighbour needs between the pin and the next edge.

==================================================  ===========  ========  ========  ===
Ports                                               Clock        Edge      Max       Min
==================================================  ===========  ========  ========  ===
``psum_*``                                          ``clk``      west      300 ps    0
``drain_*``                                         ``clk``      notch     267 ps    0
``rst_n``, ``layer_start``, ``layer_done``          ``clk``      south     333 ps    0
``scan_in``, ``scan_out`` (functional mode)         ``clk``      south     333 ps    0
``csr_rst_n``, ``irq``                              ``csr_clk``  south     333 ps    0
``axil_*``                                          ``csr_clk``  south     733 ps    0
every port (shift mode)                             scan clock   all       2,000 ps  0
==================================================  ===========  ========  ========  ===

The minimum of 0 means that an input may change as soon as the clock has
reached the port registers, and that no output changes before then. The block
was signed off with a ``BUFx4_ASAP7_75t_L`` driving every input, the clocks
included, and with 4 fF on every output, in both modes. Every input and clock
pin drives one buffer of the block's at the pin, so the top's driver sees one
pin and a short wire, under 3 fF in all. The timing views are exact at the
signed-off boundary, follow the layout within a fraction of a ps with a
``BUFx2`` or a ``BUFx12`` on the inputs, and leave the driving cell's own delay
to the top, which times the ports with its own drivers and loads
(`Timing views`_).

Resets and the drain
====================

``rst_n`` must be held low for at least four ``clk`` cycles and ``csr_rst_n``
for at least two ``csr_clk`` cycles, in any order. One pulse of two
``csr_clk`` cycles on both meets both.

The array cannot stall, so the vector unit carries the drain's flow control.
Counting from the last cycle with ``drain_valid`` low, it may hold
``drain_ready`` low in at most three cycles with ``drain_valid`` high, and only
a cycle with ``drain_valid`` low restores that allowance. A vector unit that
breaks this loses results, which the block counts in DROP_COUNT and flags in
STATUS.OVERFLOW.

Outline and pins
================

The bounding box is 252.72 x 145.80 um with its origin at the south-west
corner. The notch runs from (126.36, 73.44) to the north-east corner
(252.72, 145.80) and is 126.36 x 72.36 um. This leaves a west leg 126.36 um
wide over the full height and a south leg 73.44 um high under the notch.

The 2,714 signal pins lie on four edges. The counts are those of layout
p40-34. The floorplan places the pins, so they are the same in every layout
of this floorplan.

.. list-table::
   :header-rows: 1
   :widths: 14 24 8 46 8

   * - Edge
     - Span (um)
     - Layer
     - Pins
     - Count
   * - West
     - x = 0, y 1.1 to 144.7
     - M4
     - ``psum_data`` (1,280), ``psum_valid``, ``psum_first``, ``psum_last``,
       ``psum_group`` (2)
     - 1,285
   * - Notch west
     - x = 126.36, y 74.6 to 144.6
     - M4
     - ``drain_data[1279:768]``, lanes 24 to 39
     - 512
   * - Notch south
     - y = 73.44, x 127.5 to 251.6
     - M5
     - ``drain_data[767:0]``, lanes 0 to 23 (768), ``drain_valid``,
       ``drain_ready``, ``drain_row`` (7), ``drain_group`` (2)
     - 779
   * - South
     - y = 0, x 86.9 to 165.8
     - M5
     - ``axil_*`` (106), ``clk``, ``csr_clk``, ``rst_n``, ``csr_rst_n``,
       ``layer_start``, ``layer_done``, ``irq``, ``scan_en``, ``scan_in`` (12),
       ``scan_out`` (12)
     - 138

The psum pins run from lane 0 at the south end of the west edge to lane 39 at
the north end, and face the reduction network. The drain controls sit on the
notch's south edge next to its inner corner. *Placement of lanes and banks*
gives the position of every bank and the pin span of every lane pair from the
routed layout, and it is the reference for the NPU floorplan.

Supply
------

The supply pins are the M9 straps of the block's grid, 23 for VDD and 23 for
VSS. Each strap is 1.6 um wide, and the straps of one rail stand at a 10.8 um
pitch. Measured from the block's west edge, the VSS straps start at
5.68 + 10.8k um and the VDD straps at 8.28 + 10.8k um (k = 0 to 22), so every
VDD strap lies 2.6 um east of a VSS strap. The 11 straps of each rail over the
west leg run from y = 1.07 to 144.73 um, and the 12 over the south leg's east
part stop at 72.44 um, under the notch. The grid below them is described in
*Silkworm-ACB specification*, section Power grid and layers.

The static drop is 1.81% on VDD (12.7 mV) and 1.45% on VSS (10.1 mV), against
a limit of 3% per rail, from sign-off's analysis in so-14 (`Releases`_ gives
the other releases'). That analysis
assumes that the supply enters ideally at the block's M9 pin straps. The top's
grid must land on every strap and hold its own drop within its own share,
outside those 3%.

The L in the abstract
=====================

The kit's technology LEF has its OVERLAP layer commented out, so the L comes
in three files, all written by ``make handoff`` from the final layout:

``acb.lef``
  The abstract. Its size is the whole bounding box. It has the pins, the
  routing obstructions on M1 to M7 clipped to the L, the supply pins on M9, and
  the L as one OVERLAP polygon. The notch holds no pin and no obstruction.

``acb_overlap.lef``
  The OVERLAP layer alone. The top reads it with ``read_lef -tech`` after the
  kit's technology LEF and before ``acb.lef``, so the OVERLAP shape is kept.

``acb_keepout.tcl``
  A placement keep-out for a placer that ignores OVERLAP shapes. OpenROAD's
  own detailed placer keeps cells out of the OVERLAP shape alone, but the
  router's detailed placer keeps them off the whole box. For that placer the
  top sources the script and calls ``acb_notch_open INSTANCE`` before global
  placement. This puts hard placement blockages over the two legs and lets the
  placer treat the block as a cover cell. ``acb_notch_close INSTANCE`` must
  follow detailed placement, before the power grid and routing, which need the
  block as a block again.

``make outline-test`` places a small top round the block with these files.
It checks that the abstract draws the L as its OVERLAP shape, that every
signal pin lies on an edge of the L and that the notch is empty. It then
checks that no top cell touches the L and that at least 10 of the 20 cells
that its netlist pulls towards the drain pins sit in the notch.
``make outline-test-fails`` shows the test failing on an abstract with a west
pin moved into the body and on one whose OVERLAP shape covers the notch. Both
run after sign-off in ``make signoff``.

Placing sixteen copies
======================

The keep-out script handles R0, MX, MY and R180 and refuses any other
orientation, so the block is not rotated by 90 degrees. The notch, with the
vector unit in it, lies at the north-east corner in R0, the south-east in MX,
the north-west in MY and the south-west in R180, and the psum pins then face
west in R0 and MX and east in MY and R180.

The block is 540 rows of 0.27 um high and 4,680 sites of 0.054 um wide. Its
own 532 rows run from y = 1.08 to 144.72 um, and the M1 rails at both ends are
VSS, so the rails are symmetric about the block's horizontal centre line. An
MX copy therefore has the same rail on every row as an R0 copy. To keep the
block's rails in step with the top's rows in either orientation, its south
edge should sit on a row boundary of the top where the top's rail is VSS.

MX keeps every M9 strap at the same x, so an M9 pattern that meets the R0
copies meets the MX copies as well. MY and R180 mirror the straps about the
block's vertical centre line. Their VDD straps then start at 5.24 + 10.8k um
and their VSS straps at 7.84 + 10.8k um from the instance's west edge, with
VDD west of VSS, and no shift brings both rails onto the R0 pattern. A top
that places MY or R180 copies must draw M9 straps of their own pattern over
them.

The rest is for the top to check. The abstract states no SYMMETRY, so the top
must make sure that its tools accept the orientations it uses. The outline
test places the block in R0 only. The top's own placement, grid and rail
checks must pass on every mirrored copy.

Scan
====

The block has twelve chains, with ``scan_in[11:0]``, ``scan_out[11:0]`` and
``scan_en`` on the south edge. ``scan_en`` is 0 in the functional mode. In the
shift mode it is 1, and both clock ports carry the same 100 MHz scan clock.
The chains are stitched by location after global placement, and the order of
their flops is recorded in ``build/pnr/scan_chains.txt``. In p40-34 they hold
the 20,827 flops as follows:

=================================  ==============  =================================
Chains                             Length (flops)  Output for a bit shifted in
=================================  ==============  =================================
0, 2, 4, 7, 9                      1,735           inverted
1, 3, 5, 6, 8, 10, 11              1,736           as shifted in
=================================  ==============  =================================

Every flop is an ``SDFHx1``, which has only a QN output, so every flop inverts
the shifted data. A bit in the k-th flop of a chain has been inverted k times,
and the pattern generator must take those inversions from the netlist. The
lockup latch and the buffer at each ``scan_out`` do not invert.

Chain 11 is the only one that passes from one clock to the other. It holds
1,530 flops on ``clk``, then the lockup latch ``scan_lockup_11`` on ``clk``,
then the 206 flops on ``csr_clk``. This crossing is why the 20 ps between the
two clock ports also holds in the shift mode.

What is an estimate
===================

The bank macro has only a typical timing view. The block is timed with that
view at every corner and with twice the usual derate on the bank (0.90 and
1.10 against 0.95 and 1.05), so every path that touches a bank at SS and FF is
an estimate.

Each bank is counted at the specified 2.0 mW at full read and write rate,
40 mW for the twenty. The kit's Liberty for the macro would give about 9.6 mW
a bank, so the flow and sign-off read a copy of it made at build time whose
energies give 2.0 mW. Every power figure of the block rests on that copy,
including 1.1's 110.3 mW at TT in so-14.

The drop given under `Supply`_ is static, and no dynamic drop was analysed.

Views
=====

``make signoff`` first runs ``make handoff``, which writes every view below
into ``build/handoff/`` from the final database of the layout that the same
sign-off run then checks (``build/pnr/6_final.odb``). The project's own checks
on the views follow sign-off.

=============  ===========================  =====================================================
View           Files                        Content
=============  ===========================  =====================================================
GDS            ``acb.gds``                  the routed block, merged with the kit's cells
LEF            ``acb.lef``,                 the abstract and its OVERLAP layer, as in
               ``acb_overlap.lef``          `The L in the abstract`_
Keep-out       ``acb_keepout.tcl``          placement blockages over the L's legs
Netlist        ``acb.v``                    the final database written as Verilog, scan chains
                                            stitched
Liberty        ``acb_ss.lib``,              timing at SS, TT and FF, each corner's model written
               ``acb_tt.lib``,              in a session of its own from the functional
               ``acb_ff.lib``               constraints without their driving cell, then given
                                            the boundary terms of `Timing views`_
SPEF           ``acb_ss.spef``,             parasitics of the routed block, the same file at every
               ``acb_tt.spef``,             corner because the kit has one set of extraction rules
               ``acb_ff.spef``
SDC            ``acb.sdc``                  the functional constraints that the views were written
                                            from, resolved at SS
Lane note      ``placement.rst``            *Placement of lanes and banks*
=============  ===========================  =====================================================

The text views, which are both LEF files, the keep-out script, the three
Liberty views and the lane note, are also committed under ``handoff/``.
Sign-off checks that each committed copy equals the one just built, with the
Liberty figures allowed to differ by 1%, and ``make handoff-copies`` refreshes
the copies after a new layout. The lane note names its layout by the first 16
digits of the DEF's SHA-256 checksum.

``make release-record`` lists every view with its size and checksum, and
``make doc/placement.rst`` copies the lane note into the documents.

Timing views
============

The figures in this section come from the release run of 1.0.1, so-5
(*so-5: release run of 1.0.1 on layout p40-13*), on the same layout as so-4.

What the views hold
-------------------

Setup and hold constraints hold the block's on-chip variation derates. Delays,
clock to output and the clock tree paths, are nominal, and the top applies its
own derate to them as to its cells: with 0.95 and 1.05, as the block's own
constraints use. The early clock-to-output delays are in the timing groups
with an ``sdf_cond``. They are nominal too: the early and late arcs of one
pin part because the kit's pins have a smallest and a largest capacitance,
which the timer takes for early and late paths, and the block's clock tree
carries many of them (by up to 17 ps at SS on layout p40-23, whose leaf net
of ``clkbuf_leaf_23_clk`` held 18.9 fF early and 25.0 fF late).

Each input pin's capacitance holds its pin and the wire behind it, which the
top's driver loads. Since every input and clock pin drives one buffer at the
pin, that is the buffer's pin and a wire of a few um: 0.81 fF on
``psum_data[269]`` at SS (32.6 fF in release 1.0.1, whose wire ran 85 um into
the block bare) and 2.5 fF on ``clk`` (12.9 fF).

The router's model writer times every arc from an ideal ramp at the pin and
puts the pin's wire on the driver as a lumped capacitance. A real driver on
that wire sees less than the whole of it, is faster, and leaves the wire
slower and the slew at the first cell worse. So each view is the router's
model plus boundary terms, written by ``flow/views_boundary.py``: at the
boundary that the block's constraints name, a ``BUFx4_ASAP7_75t_L`` on every
input and clock pin and 4 fF on every output, the gap between the model in a
small top and the layout timed flat in that top is added to each arc, one
offset to each table. *Release 1.0.1*, section "Cause", has the terms path by
path. On layout p40-13 the offsets ran from -19.1 to +16.5 ps at SS, the
largest on the long bare ``psum_data`` wires. With a buffer at every pin the
boundary term is small: on layout p40-32 it is within 0.5 ps on setup and hold
and 0.3 ps on clock to output and the latency at SS, and the offsets, from
-8.6 to +1.6 ps, are mostly the writer's own error, which is largest on the
control inputs that fan out into gates (``rst_n``, ``drain_ready``)
(*Release 1.1*, "Timing views").

How they were checked
---------------------

``make views-check``, which ``make signoff`` runs after sign-off, puts each
view in the small top and compares it with the layout timed flat in the same
top, by the same timer and constraints, at its own corner: the worst setup and
hold slack from every input port, the latest and earliest arrival at every
output port, and the earliest and latest clock arrival at the registers of
``clk`` and ``csr_clk``. Each figure must agree within 3 ps, and each kind of
figure within 1.5 ps on its median. At the specified boundary the views agree
by construction (within 0.01 ps), so that pass holds the written files to the
layout, each at its own corner. Three more passes change what the terms never
saw: every output loaded with 12 fF, and every input and clock pin driven by a
``BUFx2_ASAP7_75t_L`` or by a ``BUFx12_ASAP7_75t_L``. On layout p40-32 the
views agree within 1.3 ps with 12 fF (the writer's own error on the
clock-to-output slope of ``drain_data[1064]``) and within 0.6 ps with either
driver, at every corner. The check fails on a view with one clock-to-output
arc 10% slow, and on one whose ``psum_data[269]`` pin still carries the 32 fF
of wire that its port buffer hides (``make views-check-fails``).

A load on an output can only agree so if it sets the slew of no path inside
the block. Every output pin has a driver of its own: where synthesis and the
repairs left the driver also feeding cells inside, the flow puts a buffer at
the pin (*Silkworm-ACB specification*, section Pins), and ``make
outputs-check`` holds every release to it. Without it the derivative's layout
r2 parted from its views with 12 fF by up to 7.4 ps, on the setup of
``axil_arvalid`` and ``axil_rready``, whose paths shared a gate with the
``axil_rvalid`` driver. In the release run so-14 every release's views agree
within 1.59 ps with 12 fF, and the inputs' figures within 0.01 ps.

Other drivers
-------------

In release 1.0.1 the long ``psum_data`` wires ran bare from the pins, and the
views, exact with a ``BUFx4_ASAP7_75t_L`` on the inputs, parted from the
layout by up to 11 ps with a ``BUFx2`` or a ``BUFx12`` (*Release 1.0.1*,
"Other drivers"). With a buffer at every pin, ``views-check`` holds both
drivers to the same bounds as the specified one. In so-14 they agree within
0.46 ps in 1.1 and 1.2, 0.33 ps in 1.4 and 1.39 ps in 1.3 (the hold figure of
``csr_rst_n`` at SS behind a ``BUFx12``), so the top may drive the inputs with a ``BUFx2``, a ``BUFx4`` or a ``BUFx12``
without a margin of its own; other drivers were not tried. ``make views-drivers`` still times the SS view and
the layout with other drivers and loads, ``BUFx4_ASAP7_75t_L`` with 40 fF on
every output among them.

