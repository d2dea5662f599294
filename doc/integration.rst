========================
Silkworm-ACB integration
========================

``acb`` is the accumulation buffer of one matrix core. It is hardened once as
a flat block and placed 16 times in the NPU, each copy with its vector unit
in the notch of its L-shaped outline. Its ports, registers and cycle-level
rules are in *Silkworm-ACB interface*, and its architecture and floorplan in
*Silkworm-ACB specification*.

Views
=====

``make handoff`` builds every view below in ``build/handoff/`` from the final
layout of one clean sign-off run, and ``make doc/placement.rst`` copies its
placement note into the documents as *Placement of lanes and banks*.

===========  ==================================================================
View         Content
===========  ==================================================================
GDS          the routed block, merged with the kit's cells
LEF          the L's bounding box as the outline, pins, routing obstructions
             on M1 to M7 clipped to the L, supply pins on M9
Liberty      the block's timing at SS, TT and FF, without power
Netlist      the final Verilog netlist with scan chains stitched
SPEF         parasitics extracted from the routed block, the same file for
             every corner because the kit has one set of extraction rules
SDC          the block's functional constraints at SS
===========  ==================================================================

The LEF's size is the whole bounding box, 252.72 x 145.80 um. The kit's
technology LEF has its OVERLAP layer commented out, so the L cannot be drawn
as an OVERLAP shape. The notch, from (126.36, 73.44) to the northeast corner,
is instead left free of every pin and obstruction, and the NPU floorplan must
place the vector unit there itself rather than rely on the abstract to keep
other blocks out.

The SRAM macro has only a typical timing view, so its paths at SS and FF rest
on that view with twice the usual derate. The block's power comes from
sign-off and rests on a macro model scaled to 2.0 mW a bank at full rate, so
it is an estimate.

Clocks and resets
=================

``csr_clk`` must be ``clk`` divided by two from the same source, with its
rising edges on every other rising edge of ``clk``. At the block's ports the
two clocks must arrive within 20 ps of each other, at every corner and in
both modes, because the block's timing allows exactly that much between them.
In the shift mode both ports carry the same 100 MHz scan clock. The block is
timed with a ``BUFx4_ASAP7_75t_L`` driving each input, the clocks included,
and with 4 fF on each output.

``rst_n`` must be held low for at least four ``clk`` cycles and ``csr_rst_n``
for at least two ``csr_clk`` cycles, in any order. One pulse of two
``csr_clk`` cycles on both meets both.

The drain contract
==================

The array cannot stall, so the vector unit carries the drain's flow control.
Counting from the last cycle with ``drain_valid`` low, it may hold
``drain_ready`` low in at most three cycles with ``drain_valid`` high. Only a
cycle with ``drain_valid`` low restores that allowance. A vector unit that
keeps to this never loses a result. One that breaks it loses results, which
the block counts in DROP_COUNT and flags in STATUS.OVERFLOW.

Placement and power
===================

The ingress pins run the full height of the west edge, in lane order from
lane 0 at the south end, and face the reduction network. The drain pins sit on
the notch's two inner edges, with the drain controls at its inner corner.
Clocks, resets, ``layer_start``, ``layer_done``, ``irq``, AXI4-Lite and scan
pins sit on the south edge.

The block has 40 lanes in 20 banks. Lanes 0 to 7 (banks 0 to 3) sit in the
south leg and lanes 8 to 39 (banks 4 to 19) in four columns of four banks in
the west leg. The upper half of the west leg (lanes 24 to 39) drains into the
notch's west edge, and the rest drains into its south edge. The placement
note gives the position of every bank and the pin span of every bank's lanes
from the routed layout, and it is the reference for the NPU floorplan.

The supply pins are the M9 straps of the block's grid. The block's static
drop of 3% per rail is measured from those pins, so the NPU grid that feeds
them must hold its own drop within its own share. Each bank is counted at
2.0 mW at full read and write rate, 40 mW for the twenty.
