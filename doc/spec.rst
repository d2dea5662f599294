==========================
Silkworm-ACB specification
==========================

The accumulation buffer sits between a matrix core's reduction network and
the vector unit of the inference NPU. Every core cycle it takes one beat of
LANES partial sums, each an INT32 sum of INT8 products. For each layer it adds
adjacent lanes together where the layer asks for it, and then either completes
the sums at once or accumulates them over several passes in its banks.
Finished sums leave through the drain as INT32 or as rounded and saturated
INT8. The NPU has 16 matrix cores with one buffer each, so the block is
hardened once, flat, as ``acb`` and placed 16 times.

The block targets ASAP7 at 1.5 GHz with about 80,000 placed standard cells and
one two-port 128 x 64 SRAM macro (``fakeregfile_128x64``) for each pair of
lanes, 20 at the chosen 40 lanes. What is seen at the
ports and registers, cycle by cycle, is specified in *Silkworm-ACB interface*.
This document covers the architecture, its sizes and margins, the floorplan
and the power grid.

Sizes
=====

LANES is the one size parameter of ``acb``. Everything else follows from it.

=============================  ===============  =============================================
Size                           At LANES = 40    Rule
=============================  ===============  =============================================
LANES                          40               multiple of 4 from 20 to 40, see
                                                `Cell budget and lane count`_
Banks                          20               LANES/2, one macro for each lane pair
Rows                           128              7-bit row address, shared by a bank's lanes
Bank word                      64 bits          bank k: lane 2k in [31:0], 2k+1 in [63:32]
Storage                        20 KiB           BANKS x 128 x 64 bits
``psum_data``, ``drain_data``  1,280 bits each  32 x LANES, lane i in bits [32i+31:32i]
Group contexts                 4                one for each value of the 2-bit group tag
Drain buffer                   4 results        output register and three entries
Unfinished layers              8                accepted starts not yet reported
Scan chains                    12               each within 10% of the mean length
=============================  ===============  =============================================

Clocks, resets and modes
========================

``clk`` runs at 1.5 GHz (666.667 ps). ``csr_clk`` runs at 750 MHz and is
divided by two from the same source outside the block, so its rising edges
coincide with every other rising edge of ``clk``. Both clocks are created on
their ports with aligned waveforms, and paths between them are timed as
ordinary synchronous paths with no synchronizer. The integrator delivers the
two clocks within 20 ps of each other at the ports. The constraints add that
20 ps to the uncertainty of paths between the two clocks, which gives 40 ps
for setup and 28 ps for hold there, against 20 ps and 8 ps on every other
path. Cells and nets carry 5% OCV derates. The clock tree balances the two
trees to each other at the registers that cross between them.

The AXI4-Lite slave, the descriptor shadow registers, IRQ_ENABLE and the
``irq`` register are on ``csr_clk``. Everything else is on ``clk``. That
includes the core-side CSR state (ARMED, the sticky status bits, the counters
and the detectors that find the first core cycle of a CSR write), which is
clocked by ``clk`` but reset by ``csr_rst_n``.

Each domain has its own synchronous active-low reset. A core reset alone
empties the pipeline, the drain buffer and the layer state, and keeps the CSR
state. A CSR reset alone returns the AXI slave and the CSR state to their
reset values, while a running layer continues on the descriptor it took at
its start. Flops that face a port take their reset directly, and inner
control flops take a copy delayed by at most one register, so a beat never
meets a region that is still in reset. Data registers and banks have no reset.
Minimum lengths and the exact cycles are in *Silkworm-ACB interface*,
section Resets.

Clock gating is used throughout. Every register group sits behind
``acb_clock_gate``, a wrapper around the kit's ``ICGx1_ASAP7_75t_L``. The
datapath registers load only for a valid beat, and the drain buffer loads
only where ``drain_ready`` lets it.

There are two modes. In ``func``, ``scan_en`` is 0. In ``shift``, ``scan_en``
is 1 and both clock ports carry the 100 MHz scan clock. ``scan_en`` drives the
clock gates' test-enable pins, which opens every gate during shift, and
nothing else in the RTL.

Pipeline
========

Cycle 0 is the cycle in which a beat sits in its ingress register.

======  =====  ==============================================================
Stage   Cycle  Work
======  =====  ==============================================================
S0      0      ingress register, in the lane's bit-sliced column
S1      1      psum delayed in the lane, row from the address generator, the
               beat's layer fields
S2      2      psums of each group of four registered beside its fold unit
               with copies of the fold flags, row and write controls copied
               beside each bank pair, read address to the macro (read at the
               end of cycle 2)
S3      3      pair sums registered (fold 2 and 4), sum of four (fold 4)
               added on the way into the lane's addend register, bank read
               data registered, forwarding selects computed from row compares
               and registered
S4      4      operand select and 32-bit add with wrap-around
S5      5      result register, drives the bank write port (write at the end
               of cycle 5) or enters the drain
S6, S7  6, 7   forwarding registers, holding the two older results and rows
D1      6      drain shift and rounding
D2      7      saturation and format, result reaches the drain buffer
D3      8      drain output register, earliest cycle with ``drain_valid`` high
======  =====  ==============================================================

The bank write lands at the end of cycle 5, six edges after the edge that
loaded the ingress register. The core's pass scheduler relies on a bound of
eight. We leave the two spare cycles unused, because every stage added
between the read and the write puts one more write in flight and widens the
forwarding window.

Every beat carries its valid, first-pass, last-pass and group flags, its row,
its layer's fold, output mode and shift, and a flag on the layer's last beat,
down the pipeline with its data. Two layers can therefore be in the pipeline
at once, with no gap between them.

Accumulation
------------

Each lane adds its folded psum to an operand and wraps the sum to 32 bits.
The pass flags choose the operand and where the sum goes.

=====  ====  ==============================  ===========
First  Last  Operand                         Sum goes to
=====  ====  ==============================  ===========
1      0     zero                            bank
0      0     stored sum (read or forwarded)  bank
0      1     stored sum (read or forwarded)  drain
1      1     zero                            drain
=====  ====  ==============================  ===========

A beat that writes (valid and not last) writes every lane of every bank, so
the macro's write mask is tied high. `Fold`_ explains the lanes that carry no
result.

Forwarding window
-----------------

A beat reads its row at the end of cycle 2 and writes it at the end of
cycle 5. Take a beat B that entered its ingress register at edge 0. It reads
at edge 3. A beat A that entered k cycles earlier writes at edge 6 - k. For
k = 1, 2 and 3, that write lands at edge 5, 4 or 3, which is at or after B's
read, so B's read data misses it. These three writes are in flight. When B
is in S4, A sits in stage 4 + k, so the three are served from S5, S6 and S7.
The youngest match wins (S5 before S6 before S7), because it already includes
the older ones.

The case k = 3 is a read and a write of one row at the same edge. The macro
gives undefined read data there, and the design never uses it, because the
S7 forwarding source covers it. In S3 a copy of ``acb_forward`` beside each
bank pair compares B's row against the rows of the three beats ahead and
registers a one-hot select. A first-pass beat selects zero. A last-pass beat
never writes, so it is never a forwarding source. Because every lane of a
writing beat writes, one select serves every lane of the beat.

For example, in a stream of beats to one row without first or last flags,
every beat after the first selects S5. Each sum adds to the sum of the beat
just before it, one beat a cycle.

The S5 source is the adder's own last result, so the critical loop is the
result register, the one-hot select and the 32-bit adder. The row compares
run a cycle earlier, so no comparator sits in the loop. The loop must close
in one cycle at SS (0.63 V, 100 C).

==============================================  =========
Forwarding loop at SS                           ps
==============================================  =========
Period                                          666.7
Setup uncertainty                               -20
Result register clock to QN (``SDFHx1``)        -94
Result register setup                           -25
5% late derate on about 550 ps of path          -28
Clock path derate between launch and capture    -15
Wire within the lane column                     -35
Left for logic                                  about 450
One-hot select and 32-bit adder                 50 + 290
Margin                                          about 110
==============================================  =========

The bank
--------

Each bank is one ``fakeregfile_128x64`` behind ``acb_bank``. Reads are
registered at ``rclk`` and the data is valid 218 ps after the edge, well
inside cycle 3. Inputs have 50 ps of setup and hold. The kit's Verilog for
this macro is single-port and ORs its writes, so we simulate with our own
model on the Liberty's pins. It does a masked overwrite at ``wclk``, a
registered read at ``rclk``, and returns X in every bit when a read hits the
row that a write at the same edge writes. Contents start as X.

Fold
====

The FOLD field of the layer sets the fold group size f to 1, 2 or 4 (field
values 0, 1 and 2, with 3 acting as 4). Lane f*j is the result lane of its
group and adds the sum of psum lanes f*j to f*j+f-1. The other lanes of the
group are non-result lanes. They add zero to their stored sum and write it
back unchanged, also on a first pass, and their drain slots are zero.

For example, with f = 2 and psums 10, 20, 30 and 40 in lanes 0 to 3, lane 0
adds 30 and lane 2 adds 70, while lanes 1 and 3 keep what they held.

The non-result lanes write because a masked write would leave them exposed.
If lane 1 were masked off while lane 0 of the same bank writes, a later beat
to that row would read the bank at the write edge, the macro would return X
for the whole word, and lane 1 would have no forwarding source to cover it.

Fold groups of four take lanes 4j to 4j+3, which are banks 2j and 2j+1, so
those two banks are placed next to each other.

A four-input add does not fit one cycle at SS, so the fold is spread over
cycles 1 to 3. In S1 each lane only delays its psum, which gives the psums a
whole cycle to reach the fold unit between the group's two slices. There the
four psums are registered at the end of cycle 1 (S2), together with the unit's
own copies of the fold flags, so that the beat's one fold register does not
drive the selects of every adder in the block. The pair sums are registered at
the end of cycle 2 (S3). In cycle 3 the sum of four is formed on the way back
into each lane's S4 addend register, which loads at the end of cycle 3 beside
the read data. The bank write still lands six edges after ingress.

==========================  =========  ==============  ======================
Fold timing at SS (ps)      One stage  Cycle 2, pairs  Cycle 3, fours
==========================  =========  ==============  ======================
Clock to QN                 94         94              94
Wire                        35         35              50 (across two slices)
4:2 compressor              130
32-bit adder                290        290             290
Fold select                 50         50              50
Setup, uncertainty and OCV  75         70              70
Total against 666.7         674        539             554
==========================  =========  ==============  ======================

Address generator
=================

``acb_addrgen`` is the control-heavy unit. It keeps four contexts, one for
each group tag, so the array can interleave up to four output tiles. A context
holds three nested counters (i0, i1, i2), the running row, and a start row for
levels 1 and 2. The layer gives counts COUNT0 to COUNT2 (1 to 128), strides
STRIDE0 to STRIDE2 (0 to 127) and a base row BASE[g] for each group. A beat of
group g takes the row

   row = (BASE[g] + i0*STRIDE0 + i1*STRIDE1 + i2*STRIDE2) mod 128

and then advances context g. The row is kept with 7-bit additions and no
multiplier. An inner step adds STRIDE0 to the row. When i0 wraps, the level-1
start row advances by STRIDE1 and the row restarts from it. When i1 wraps as
well, the level-2 start row advances by STRIDE2, and the level-1 start row and
the row both restart from it. When all three wrap, the context is back at its
base, which ends a pass. An accepted start returns all four contexts to their
bases.

For example, COUNT0 = 3, STRIDE0 = 5, COUNT1 = 2, STRIDE1 = 1, COUNT2 = 1 and a
base of 0 give these rows.

=================  ====  ====  ====  ====  ====  ====  ====
Beat               0     1     2     3     4     5     6
=================  ====  ====  ====  ====  ====  ====  ====
i0, i1             0, 0  1, 0  2, 0  0, 1  1, 1  2, 1  0, 0
Level-1 start row  0     0     0     1     1     1     0
Row                0     5     10    1     6     11    0
=================  ====  ====  ====  ====  ====  ====  ====

A single running row would have given 11 after row 10, which is why the start
rows exist. A stream to one address is a layer with every count at 1.

Layer control
=============

Software writes the next layer's descriptor into the CSR shadow registers:
fold, output mode, shift, beats per layer, the three counts and strides, and
four bases. It then sets ARMED. A ``layer_start`` is accepted only while ARMED
is set and the previous layer has received all its beats. It copies the whole
descriptor at one edge, clears ARMED and returns the contexts to their bases,
and its first beat may arrive in the next cycle. Software writes the following
descriptor only once it reads ARMED clear, which keeps a start from taking a
descriptor that is half written.

A start is accepted while the previous layer's tail is still in the pipeline,
including in the cycle of that layer's last beat. Because every beat carries
its own layer fields, the two layers never mix. At most eight layers may be
unfinished at once, and a ninth start is refused.

A layer is complete when its last beat has been written to the bank, or its
last result has left the drain, and every older result has also left the
drain. A result leaves when it transfers or when it is dropped. Completions
are queued and reported in layer order, one layer for each cycle with
``layer_done`` high, which also sets the sticky DONE bit. Several layers can
complete in one cycle, for example one whose last result has just left and a
later one that only accumulated, and the queue reports them in consecutive
cycles.

A refused start and a beat outside a layer are ignored, counted and flagged
as errors.

Drain
=====

In INT32 mode the sum is passed through. In INT8 mode it is shifted right
arithmetically by SHIFT (0 to 31) with round half to even, saturated to -128
to 127, and sign-extended into the lane's 32-bit slot, so every lane keeps its
place on the link. ``drain_row`` and ``drain_group`` name the result.

=======================  ===  ===  ====  ====  ====  =====
INT8 example, SHIFT = 1
=======================  ===  ===  ====  ====  ====  =====
Sum                      5    7    -5    -7    1000  -1000
Quotient                 2.5  3.5  -2.5  -3.5  500   -500
Drain slot               2    4    -2    -4    127   -128
=======================  ===  ===  ====  ====  ====  =====

The buffer holds four results, the output register and three entries behind
it, in order. ``drain_data`` comes straight from the output register.
``drain_ready`` reaches the buffer only through clock-gate enables (one per
bank pair and entry) and a few control flops, so it fans out to tens of loads
rather than to the 1,280 data inputs of each entry.

The array cannot stall, so the contract is on the vector unit. Counting from
the last cycle with ``drain_valid`` low, ``drain_ready`` may be low in at most
three cycles with ``drain_valid`` high, and only a cycle with ``drain_valid``
low restores that allowance. A cycle with ``drain_valid`` low means the buffer
is empty, and each ready-low cycle adds at most one result, so under the
contract the buffer never has to hold a fifth result. A result that arrives
while the buffer holds four and ``drain_ready`` is low is dropped, which sets
the sticky OVERFLOW bit and advances DROP_COUNT (which stops at 0xFFFF from
revision 1.2).

Registers
=========

The CSR block is an AXI4-Lite slave with a 12-bit byte address and 32-bit
data. Its full map is in *Silkworm-ACB interface*, section Registers.

===============  =============================  ==========================================
Offset           Register                       Purpose
===============  =============================  ==========================================
0x000            ID                             block identifier and LANES
0x004            CTRL                           sets ARMED
0x008            STATUS                         DONE, OVERFLOW, ERROR (write one to clear),
                                                ARMED, BUSY
0x00C            IRQ_ENABLE                     enables of the sticky bits onto ``irq``
0x010 to 0x018   DROP_COUNT, START_ERRORS,      event counters, cleared by a write
                 BEAT_ERRORS
0x020 to 0x030   LAYER_CFG, LAYER_BEATS,        the next layer's descriptor
                 LOOP_COUNT, LOOP_STRIDE, BASE
===============  =============================  ==========================================

A CSR write lasts one ``csr_clk`` cycle, which is two core cycles. The core
side acts on ARM, on clears of the sticky bits and on counter clears in the
first of those two cycles only, and an event in that cycle wins over the
clear. Otherwise a done event in the first cycle would be erased by the clear
still present in the second, and ``irq`` would never rise.

Port timing budgets
===================

The budgets are the specification's, and are counted from the mean clock
arrival at the port registers. Each is the part of the period that the
neighbouring block uses, and the rest is left to this block.

==================  ==============================  ===========  ======  ======  =====
Interface           Ports                           Clock        Budget  Inside  Edge
==================  ==============================  ===========  ======  ======  =====
Psum ingress        ``psum_*``                      ``clk``      300 ps  367 ps  west
Drain               ``drain_*``                     ``clk``      267 ps  400 ps  notch
Sideband and layer  ``layer_*``, ``rst_n``,         ``clk``      333 ps  334 ps  south
                    ``csr_rst_n``, ``irq``
AXI4-Lite           ``axil_*``                      ``csr_clk``  733 ps  600 ps  south
==================  ==============================  ===========  ======  ======  =====

``irq`` and ``csr_rst_n`` are launched on ``csr_clk`` but keep the 333 ps
budget, because ``csr_rst_n`` is also sampled by core-domain flops.

Every input, the clock ports included, is driven by a ``BUFx4_ASAP7_75t_L``,
and every output drives 4 fF. The neighbours sit next to the block: the
reduction network against the west edge, the vector unit inside the notch and
the NPU control along the south edge. Each drives a port from a register
through a buffer near its own edge, and drive 4 is the size a block places
for such a short route. On the receiving side a flop D pin or a buffer input
is about 0.55 fF in this kit, and 20 um of route at the kit's average of
0.17 fF/um adds 3.4 fF, which comes to about 4 fF.

The longest input paths run from the west pins to the south-leg lane columns,
about 250 um of buffered route inside the 367 ps. ``drain_ready`` enters at the
notch's inner corner and must reach every buffer clock-gate enable within its
400 ps. Scan ports are timed only in the shift mode.

Cell budget and lane count
==========================

The requirement's 80,000 is a count of placed standard cells, after placement
and repair, with taps and fill excluded. Placement adds hold buffers and keeps
registers that synthesis counts differently, so LANES is set from the first
placed count and not from the synthesized count.

The two figures in the requirements, about 52,000 cells at 20 lanes and
80,000 at 32, give about 2,330 cells for each lane and about 5,300 shared.
After the first synthesis and placement at 32 lanes we scale the placed count
P by that ratio, P x (5,300 + 2,330 x LANES) / 79,860, and pick the multiple
of four whose estimate is nearest 80,000. The synthesized count must also stay
under about 110,000 cells, which is what sign-off fits in one level on this
machine.

The first placement at 32 lanes gave P = 50,657 standard cells, well short of
the 79,860 that the rule assumes there. The rule then estimates about 62,500 cells at 40 lanes,
and a trial placement at 40 lanes gave about 62,800. Every lane count in the
range falls short of 80,000, and 40, the top of the range, comes nearest, so
LANES is 40. Synthesis at 40 lanes gives 58,190 standard cells, 20,815 of them
flops, well under the 110,000. The placement runs that set these counts are
recorded in ``runs/``.

Floorplan
=========

The outline is an L of 252.72 x 145.80 um with a 126.36 x 72.36 um notch at
the northeast corner, half the box's width and height. It is frozen with the
RTL (see `RTL freeze`_). The west leg runs the
full height and holds the ingress pins. The notch holds the vector unit, and
the drain pins sit on its two inner edges. Control, AXI4-Lite, clocks, resets
and scan pins sit on the south edge.

Area
----

The figures are those of the synthesized netlist at 40 lanes, with every flop
counted at the size of its scan flop.

=======================================================  ======  ==========  ==========
Item                                                     Count   Each (um2)  Area (um2)
=======================================================  ======  ==========  ==========
Scan flops (``SDFHx1``)                                  20,815  0.3645      7,587
Other cells                                              37,375  about 0.1   3,775
Macros, 8.36 x 33.6 um                                   20      280.9       5,618
Total                                                                        16,980
L needed at 62%                                                              27,387
L of 252.72 x 145.80 um less a 126.36 x 72.36 um notch                       27,703
=======================================================  ======  ==========  ==========

The L gives 61% utilization, counting cells and macros. The notch is
9,143 um2, 25% of the bounding box. The floorplan script derives the outline
from the netlist's area at 62%, with an aspect ratio of about 1.73 and at
least the height of four stacked banks, and snaps it to 1.08 um. The
floorplan check holds the placed L to 62% within two points and the notch to
20 to 30% of the box.

Banks and lanes
---------------

The west leg is 126.36 x 145.80 um and holds four columns of four banks,
27.27 um per column, with a 16.2 um channel between the last column and the
notch for the drain logic of the upper banks. The south leg, under the notch,
is 126.36 x 73.44 um and holds two columns of two banks. Four banks stacked
take 134.4 um of the 145.8 um height, and two take 67.2 um of 73.44.

Every bank stands upright with its pins facing west, toward the ingress. Its
slice, the logic of its two lanes, lies immediately west of it. The placement
script puts each lane's ingress, read-data, forwarding and result registers
in a bit-sliced column beside the bank's pins, in the bank's pin order, and
the rest of the logic is placed around those registers. Counting along the L
from the far end of the south leg, the banks fill the south leg and then snake
row by row up the west leg, so the two banks of a fold group of four are
always neighbours, stacked in the south leg and side by side in the west leg,
and a fold unit reaches across no more than two slices.

==========  ========  ==========================================  ================
Banks       Lanes     Place                                       Drain edge
==========  ========  ==========================================  ================
0, 1        0 to 3    south leg, east column, bank 0 lower        notch south
2, 3        4 to 7    south leg, west column, bank 2 upper        notch south
4 to 7      8 to 15   west leg, bottom row, east to west          notch south
8 to 11     16 to 23  west leg, second row, west to east          notch south
12 to 15    24 to 31  west leg, third row, east to west           notch west
16 to 19    32 to 39  west leg, top row, west to east             notch west
==========  ========  ==========================================  ================

The ingress pins follow bank order along the L, lane 0 at the south end of the
west edge and lane 39 at the north end, so no two lanes' buses cross. The
south-leg lanes sit farthest from their pins, and their ingress buses run east
under the lower west-leg rows. The address generator, layer control and CSR
sit at the west end of the south leg, below the notch's inner corner and near
the south pins. The flow writes a placement note from the routed layout with
the position of every bank and lane column.

Pins
----

===========  ===========================================  =========  ==============
Edge         Pins                                         Length     Spacing
===========  ===========================================  =========  ==============
West         ``psum_*``, 1,285 pins                       145.80 um  about 0.112 um
Notch west   16 lanes of ``drain_data``, 512 pins         72.36 um   about 0.137 um
Notch south  24 lanes of ``drain_data`` and the drain     126.36 um  about 0.159 um
             controls, 779 pins
South        clocks, resets, ``layer_*``, ``irq``,        252.72 um  0.576 um
             ``axil_*``, ``scan_*``, 138 pins
===========  ===========================================  =========  ==============

Pins on the west and notch west edges are on M4, the others on M5, each on
the layer's 0.048 um tracks, so the spacings above are averages. The drain
controls (``drain_valid``, ``drain_row``, ``drain_group`` and ``drain_ready``)
sit at the notch's inner corner. The south pins span about 79 um centred under
that corner, next to the control units.

Every input but the two clocks drives one cell, a buffer of its own at its
pin, so that the driver in the NPU top sees one pin and a short wire whatever
lies behind it. The control inputs that fan out into gates (``psum_valid``,
``psum_first``, ``psum_last``, ``layer_start``, ``rst_n``, ``drain_ready``,
``scan_en`` and the AXI valid and ready inputs) keep a fixed ``BUFx12f``, which the repairs leave alone
so that the reset gates behind it stay where synthesis put them. The other
inputs, ``psum_data`` and ``psum_group``, ``csr_rst_n``, the AXI address,
data and strobes and ``scan_in``, get a ``BUFx2``, or a ``BUFx4`` where the
farthest load lies over 60 um from the pin, that the
repairs size and repeat behind, and the wire from the pin to it is kept from
them. Inputs that no register reads stay bare. An output whose driver also feeds
cells inside the block gets a ``BUFx2`` of its own at its pin, once the layout
is routed, and the wire from it to the pin is kept from the repairs: the load
outside then sets the slew of no path inside, which the timing views could not
show. Every output pin's net joins its driver and the pin alone (``make
outputs-check``). ``clk`` enters through a
``BUFx12f`` at its pin, ahead of the tree's root, and ``csr_clk`` through the
first of its delay buffers, also at its pin.

Spare cells
-----------

The layout carries spare cells, so that a later logic fix can be made in the
metal layers alone. There are 40 groups of 18 cells, 720 in all, about 1% of
the placed cells. The groups stand on a grid of five columns by five rows in
the west leg and five by three in the south leg. They are added after the
scan stitch, each 5 um inside the edges of the L, which all carry pins,
and 2.16 um clear of the banks. A group that would reach into a bank moves
east or west out of it. Detailed placement then takes its cells to free sites
nearby, so a group ends up spread over about 7 x 5 um.

Every group holds the same cells, all RVT at drive x1.

===========  =====  ===================================================
Cell         Count  Use
===========  =====  ===================================================
``INVx1``    3      inverter, or the inverted select of a mux
``NAND2x1``  3      NAND2
``NOR2x1``   3      NOR2
``AOI21x1``  2      AOI21
``AOI22x1``  2      AOI22
``AO22x1``   2      2-input mux, as the kit has no mux cell
``SDFHx1``   2      flop
``TIELOx1``  1      ties the group's inputs low
===========  =====  ===================================================

Every input of a group is tied to its TIELO cell through the net
``spare_gNN_tie``, and every output is open. An instance is named by its
group, its kind and an index from 0 (``spare_g07_nand2_1``). The spare flops
have D, SI and SE tied low and their clock pin on ``clk``, so the clock tree
gives them a leaf like any other register and no register is left unclocked. They sit on
no scan chain, so a fix can take one without stitching the chains again.
The gates, the tie cells and the tie nets are dont_touch, so repairs leave
them alone. The flops are not, because the clock tree builder stops at a
dont_touch sink. *Placement of lanes and banks*, section Spare cells, gives
the place and contents of every group in the current layout.

In the 1,650 MHz grade, functional fixes are expected where 1.2's landed, in
the CSR block, and in the address generator, whose counters and strides are
the most likely to need a change of count or wrap. Besides the 40 groups of
the grid, the grade places two groups side by side at the centre of the
placed cells of ``u_csr`` (``spare_g40`` and ``spare_g41``) and of
``u_layer.u_addrgen`` (``spare_g42`` and ``spare_g43``), each with the usual
18 cells and its own tie cell. Most of the CSR block's registers are on
``csr_clk``, so the flops of ``spare_g40`` are clocked by ``csr_clk``, and a
fix that needs a register of either clock finds one there without a change
to the clock tree.

A fix takes each new gate from the group nearest to the loads that the gate
will drive that still has a free cell of the needed function. The inputs it
uses are cut from the tie net and wired to the new signals, and the inputs it
leaves unused stay tied. The database refuses to connect or disconnect pins
of a dont_touch cell or net, so the fix lifts that flag on the cells and tie
net it touches first. A mux Y = S ? D1 : D0 takes an AO22 and an inverter of
one group: A1 = S, A2 = D1, B1 = the inverter's output from S, B2 = D0. A
spare flop keeps its clock, and SI and SE stay tied.

A metal-only fix rewires cells that are already placed, so it keeps every
base layer. Its sign-off compares the layout with the one before the fix in a
frozen table that keeps ``base_layers`` and whatever else the fix must keep
(``keep = ["base_layers", ...]``), with ``except = ["spare*"]`` for the spare
cells that it rewires.

Power grid and layers
=====================

Signals are routed on M1 to M7. The standard-cell rails are on M1 and M2,
straps on M5 to M7 carry the current down, and M8 and M9 form the mesh. The
M9 straps are the block's supply pins (VDD and VSS), 23 for each rail.

================  =========  ==========  ==========================================
Layer             Width      Pitch       Role
================  =========  ==========  ==========================================
M1, M2            0.018 um   row         cell rails
M5                0.12 um    3.6 um      feeds the rails between the bank columns
M6                0.288 um   10.8 um     joins M5 and feeds the straps over the banks
M7                0.544 um   10.8 um     carries the current down from the mesh
M8                1.6 um     5.4 um      mesh
M9                1.6 um     10.8 um     mesh and supply pins
================  =========  ==========  ==========================================

The rails stop at each bank's halo and the core M5 straps are left out over
the banks, so the logic rows between two bank columns, about 17 um wide, are
fed only by the M5 straps that fall between them. At a 10.8 um pitch that was
one or two straps a row, and the rails then carried the result registers'
current up to 10 um, which read 7.3% of drop. The 3.6 um pitch gives every
row four or five straps (run p40-6).

The macros have their supply pins on M4. Straps over each bank join those pins
and are fed from the mesh above at a pitch of 13 um or less. A strap over a
bank that is fed only at its ends drops about 6.6% across the 33.6 um height.
The drop of a uniformly loaded strap grows with the square of the distance
between feeds, so a 13 um pitch gives about 6.6% x (13/33.6)^2, or 1.0%, and
leaves about 2% for the mesh and the rails.

The static drop limit is 3% per rail, measured from the block's M9 pins at the
sustained workload's power. The NPU's grid above those pins has its own share
and is outside that figure.

Each macro counts 2.0 mW at full read and write rate, 40 mW for all twenty.
At 1.5 GHz that is 1.33 pJ per cycle for both ports together. The kit's
Liberty for the macro charges 1.345 pJ on every edge of ``rclk`` and ``wclk``,
about 6.4 pJ per cycle or 9.6 mW a bank with its pin energy. The flow and
sign-off therefore read a copy of that Liberty made at build time in the build
folder, never committed, whose energies give 2.0 mW. Every power figure that
rests on that copy is an estimate, and the macro's timing has only a typical
view.

Threshold voltage
=================

Cells are LVT by default. Timing repair may use SLVT on at most 25% of the
placed standard cells, a cap set for the product's leakage budget.

Once the layout is routed, cells with setup slack to spare take a higher
threshold in three passes: flops to RVT, then the other cells to RVT, then the
SLVT cells left to LVT. A twin has the same footprint and pins, so no wire
moves, and takes less internal energy per edge: the flop about 5% less per
clock edge, an SLVT gate about a fifth less as LVT. A flop, or an SLVT cell
going to LVT, needs 25 ps of setup slack to spare on its own pins and on those
of the cells it drives, since a path holds at most two flops and the step to
LVT is small; a cell going to RVT otherwise needs 40 ps. Its loads may see at
most 150 ps of slew. A swap goes back where a path through or beside the cell
ends under 20 ps of setup or under the flow's hold margin of 7 ps and over
0.5 ps below where it stood before the pass, or where its loads would see over
200 ps of slew; it touches only the swaps of its own pass. Cells on port paths,
clock-tree cells, clock gates, latches, tie and spare cells, and the flops on
the leaf nets of port registers keep their threshold, so the ports' budgets
and the tree's balance stay as built.

Scan
====

Every flop is a scan flop (``SDFHx1``). Its QN output inverts the chain at
each stage, so a chain's output is its input inverted once per flop. Twelve
chains, each within 10% of the mean, are stitched by location after the first
global placement. The 20,815 flops at 40 lanes give chains of 1,734 or 1,735
flops, against a limit of 1,561 to 1,908. Once the clock tree stands, each run
of one clock inside a chain is ordered again, leaf net by leaf net: the flops
of one leaf follow each other, the one that sees the clock latest first, and
the leaves follow their order along the run in windows of four, the latest
first. A link from QN to the next SI has no gate, so a link whose capturing
flop sees the clock after its launching flop needs a hold buffer; inside a
leaf no link does, and a link shares the whole tree down to the leaf. Chain
membership and length, the lockup latches and the first and last flop of
every run stay as the stitch left them. A chain that passes from the ``clk`` tree to
the ``csr_clk`` tree, or back, does so through the kit's lockup latch, because
the two trees differ in latency in the shift mode too. The RTL carries the
scan ports with ``scan_in`` unread and ``scan_out`` tied low, and the stitch
rewires them. Scan shift runs at 100 MHz, so one load of the longest chain
takes about 17 us.


RTL freeze
==========

The RTL and the outline are frozen as of commit 6e99487, the last change to
``rtl/``, at LANES = 40. The frozen outline is the bounding box of
252.72 x 145.80 um (36,847 um2) less the 126.36 x 72.36 um notch at the
northeast corner, an L of 27,703 um2, filled to 62.0% at the floorplan. The
layout that first met every sign-off check on this RTL is run p40-6. From
here on an RTL change needs a reason from a report, a review or a failing
test, given in its commit, and a change to the outline needs the same. The
1,650 MHz grade's sources in ``grade/rtl`` follow the same rule; their two
changes (R3, R4) came from the grade's timing reports.

The 1,650 MHz grade
===================

Release 1.3 is the same block closed 10% faster, on new base layers, as a
drop-in for the NPU top: the outline, the pins and the pin order are those of
release 1.1, so the top's floorplan does not change. Everything inside the
outline may change. The grade's limits are locked beside those of the
1,500 MHz grade, and its sign-off configuration keeps ``pins``,
``pin_order`` and ``outline`` frozen against 1.1's final layout.

Clocks and budgets
------------------

``clk`` runs at 1,650 MHz (606.06 ps) at SS, 0.63 V, 100 C, and ``csr_clk`` is
divided by two from it (1,212.1 ps). Scan shift stays at 100 MHz. The setup
and hold uncertainties (20 ps and 8 ps, 40 ps and 28 ps between the two
clocks) and the 5% derates are those of 1.1. Each port budget keeps its share
of the period.

==================  ======================================  ===========  =====  ========  ========  =========
Interface           Ports                                   Clock        Share  Budget    Inside    Inside at
                                                                                                    1,500 MHz
==================  ======================================  ===========  =====  ========  ========  =========
Psum ingress        ``psum_*``                              ``clk``      45%    272.7 ps  333.4 ps  366.7 ps
Drain               ``drain_*``                             ``clk``      40%    242.4 ps  363.6 ps  399.7 ps
Sideband and layer  ``layer_*``, ``rst_n``, ``csr_rst_n``,  ``clk``      50%    303.0 ps  303.0 ps  333.7 ps
                    ``irq``, scan ports
AXI4-Lite           ``axil_*``                              ``csr_clk``  55%    666.7 ps  545.4 ps  600.3 ps
==================  ======================================  ===========  =====  ========  ========  =========

The locked limits give each port its share of the period of the clock that
its delay names. ``csr_rst_n`` and ``irq`` are launched on ``csr_clk``, but
``csr_rst_n`` is also sampled by core-domain flops, so both keep the core
clock's budget of 303 ps and are timed against ``clk``, whose 50% that is.
Their setup budget takes 20 ps more for the skew that the integrator may
leave between the two clocks at the ports, and their paths into
``csr_clk`` flops carry the crossing's uncertainties (40 ps and 28 ps).
Because ``csr_rst_n`` changes only at ``csr_clk`` edges, which fall on every
other ``clk`` edge, its paths into ``csr_clk`` flops have a whole ``csr_clk``
period, which a multicycle path from the port to that clock states; timed
from the ``clk`` edge halfway through the period, which launches nothing,
they would be left 283 ps. The insides at 1,500 MHz count from 1.1's
budgets of 267, 333 and 733 ps.

Sources
-------

The function is revision 1.2's, bit-exact, with ID 0xACB00228. The grade's
RTL is 1.2's patched RTL (``rtl/`` with ``eco/eco1_rtl.patch`` applied) with
the grade's own ``acb.sv`` and ``acb_drain.sv`` in place of 1.2's. Only
these two files are kept in ``grade/rtl``, and the build composes the whole
tree from them and 1.2's patched copy in the build folder
(``build/g1650/src/rtl``), so a fix to one of the other nine files is made
once. The grade's files are kept as plain files rather than as a third patch
on top of 1.2's for three reasons: the grade has new base layers, so it is
the base of the next metal-only fixes, which patch it as 1.2's patch does
``rtl/``; the restructuring that timing may ask for is a rewrite of whole
expressions, which reads better as code than as a patch of a patch; and a
change for the grade's timing leaves ``rtl/`` and ``eco/eco1_*.patch``, and
so 1.1 and 1.2, as they are. The equivalence checker proves the grade's
synthesized and routed netlists equal to 1.2's patched RTL, which ties the
two trees together whatever the grade's text. The testbench is 1.2's
(``tb/`` with ``tb/acb_tb_fixes.patch`` and ``eco/eco1_tb.patch``),
unchanged, run on the grade's RTL and netlists.

Synthesis reads the grade's constraints, so the adders' carry networks are
built for 606 ps rather than 666.7 ps: the synthesis of the flow's first
grade run (g1) estimates the accumulate loop at +1.7 ps with the script's
5% margin for what placement and the tree lose, against 540 ps of path. On
g1's layout that took the loop from the 46 ps miss that 1.1's netlist would
have to -14.0 ps, the pair sums to -15.0 ps and the sums of four to
-34.9 ps, about 32 ps on the loop rather than the 50 ps planned.

Forwarding loop at 606 ps
-------------------------

The loop is the result register, the one-hot operand select and the 32-bit
adder, as at 1,500 MHz (`Forwarding window`_), in one cycle at SS.

==============================================  ===========  ===========
Forwarding loop at SS (ps)                      1,500 MHz    1,650 MHz
==============================================  ===========  ===========
Period                                          666.7        606.1
Setup uncertainty                               -20          -20
Result register clock to QN (``SDFHx1``)        -94          -94
Result register setup                           -25          -25
5% late derate on the path                      -28          -25
Clock path derate between launch and capture    -15          -15
Wire within the lane column                     -35          -35
Left for logic                                  about 450    about 392
One-hot select and 32-bit adder                 50 + 290     50 + 290
Margin                                          about 110    about 52
==============================================  ===========  ===========

The 1,500 MHz layout shows what the table leaves out: its loop ended at
+14.6 ps at SS, not +110, because the select register drives 32 bits
through a buffer tree (about 45 ps where the table counts none) and the
repaired adder is slower than the synthesis estimate. The same netlist at
606 ps would miss by about 46 ps. The grade's margin therefore comes from a
faster carry network (synthesis at 606 ps), from SLVT on the loop, and, if
the grade's routed report still shows the loop limiting, from taking the
select out of the loop (planned change R1 below).

Fold at 606 ps
--------------

==========================  =========  ==============  ======================
Fold timing at SS (ps)      One stage  Cycle 2, pairs  Cycle 3, fours
==========================  =========  ==============  ======================
Clock to QN                 94         94              94
Wire                        35         35              50 (across two slices)
4:2 compressor              130
32-bit adder                290        290             290
Fold select                 50         50              50
Setup, uncertainty and OCV  72         67              67
Total against 606.1         671        536             551
Margin                      -65        +70             +55
==========================  =========  ==============  ======================

The fold stays spread over cycles 1 to 3: a single stage would miss by
65 ps. On 1.1's layout the pair sums ended at +25.4 ps and the sums of four
at +14.6 ps, so at 606 ps they would miss by 35 and 46 ps with 1.1's
netlist, for the reasons the loop does. Cycle 3 is the tighter: its adder is
the same as the loop's, and its wire crosses two slices. Planned change R2
keeps the sum of four in carry-save form from cycle 2, so that cycle 3 holds
only the carry-propagate adder and the select, if the grade's report shows
the 4:2 step of cycle 2 fits and cycle 3 limits. The plan's review found
that R2 cannot help: cycle 3 already holds one carry-propagate add and the
select, and keeping the sum in carry-save form changes what ``pair_q`` holds
in fold-4 beats, which breaks the rule of the same registers. R2 is dropped.

Ingress
-------

The ingress registers keep their sites in the lane columns, and the wires
from the west pins to the short leg's banks are the same as in 1.1: about
250 um of buffered route. They have 333.4 ps inside the block, 33.3 ps
less than at 1,500 MHz. On 1.1's layout the worst ingress path
(``psum_data[204]`` to ``g_lane[6].u_lane.ingress_q[12]``) ended at
+54.7 ps at SS, so the same wires would keep about +21 ps. Those repeaters
run at 259 ps of slew at SS, under the flow's 300 ps limit but far above the
30 to 60 ps of a well-driven stage, and each such stage costs some 20 ps
more than it needs. The grade's flow holds the ingress nets to a tighter
slew (planned change F2), which is expected to take 15 to 25 ps off the
longest ingress paths for a few hundred more buffer sites.

Drain, sideband, AXI and the crossings
--------------------------------------

On 1.1's layout, with the budgets scaled, the drain outputs would keep
+19.9 ps (from +55.9), ``drain_ready`` to the clock-gate enables would miss
by 2.4 ps (from +33.6), the clk-to-csr_clk paths would keep about +22 ps
(from +52.5: they start at a scan lockup latch that launches on the falling
edge, so they lose half a core period's 30.3 ps) and the csr_clk-to-clk
paths would keep +4.8 ps (to ``scan_out[11]``). The AXI ports lose 54.9 ps of
their 600.3 ps inside and had over 100 ps to spare.

Two kinds of path that the 1,500 MHz plan did not budget limit the grade as
well. Inputs into clock-gate enables (``psum_valid`` to the S0 gates,
``drain_ready`` to the drain's gates) see the gate's clock about 150 ps
before the port registers' mean arrival, against which the budgets count,
and the enable's setup is 51 to 55 ps at SS: g1 read -32.2 ps in the flow
for ``psum_valid`` and -8.6 ps for ``drain_ready``. The drain's D1 stage
(``result_q`` in the lane column to ``shifted_q`` in the drain) and D2
stage (the shared rounding masks to ``round_up_q``) and the address
generator were as tight as the loop in 1.1, and g1's five worst ends were
in the drain, through cells at 174 to 181 ps of slew that its repair left
in place.

Hold
----

Hold does not depend on the period: every port's minimum delay stays 0 and
the hold uncertainty 8 ps. 1.2 ended at +5.5 ps at FF. The grade has more
SLVT on its data paths and shorter paths, both of which lower hold slack,
so the flow's hold margin stays and the hold buffers may grow in number.

Planned changes
---------------

Each change is taken only where a report of the grade shows the limit it
addresses, and each run record gives that report.

====  =========  ==========================================  =====================================
Name  Kind       Change                                      Expected gain
====  =========  ==========================================  =====================================
S1    synthesis  synthesize against the grade's constraints  wider carry networks where the clock
                                                             needs them: about 50 ps on the loop
                                                             and fold adders, for under 1% area
R1    RTL        take the operand select out of the          dropped after review: the select-to-
                 accumulate loop: the adder forms the        result paths, as tight as the loop,
                 result-plus-addend sum and the other-       keep the fan-out and AND-OR and gain
                 source sum side by side and a 2:1 choice    a mux
                 by ``select_s5`` picks one
R2    RTL        the fold's sum of four kept in              dropped after review: no shorter, and
                 carry-save form from cycle 2 to the         ``pair_q`` would hold other values
                 lane's addend register
F3    flow       repairs that may spend area on period and   g1's repairs stopped with 6,984 um2
                 close every end in reach                    free at 1% of period for 2.5% of area
R3    RTL        a clock gate for each lane where a port     the gate drives one leaf instead of
                 drives the enable: ``psum_valid`` into the  two levels of tree, so its clock
                 ingress gates, ``drain_ready`` into the     comes about 80 ps later, nearer the
                 drain's entry and output gates              port registers' mean; 150 more gates
R4    RTL        ``drain_ready`` as a last 2:1 choice        the inverter, OA331 and AND2 after
                 between register terms in the drain's       the port, about 50 ps; synthesis
                 gate enables                                mapped it back to the same cells
F4    flow       a port register's clock stays where a move  keeps the last pass from leaving a
                 would leave a path through it under 5 ps    path short with no repair after it
F1    floorplan  1.1's floorplan, bank columns and slices    none: the loop and fold paths span a
                 kept                                        few microns, so distance does not
                                                             limit them
F2    flow       tighter slew on the ingress nets            15 to 25 ps on the longest ingress
                                                             paths
T1    tree       1.1's tree, balanced as before              none planned; changed only if the
                                                             grade's clock-pin slew or port spread
                                                             asks for it
V1    Vt         SLVT where repair needs it, under the 25%   synthesis already takes 7.9% SLVT;
                 cap, and the RVT recovery of 1.1 after      repair is expected to end at 10 to
                 routing                                     15%, well under the cap
====  =========  ==========================================  =====================================

Power and energy per psum
-------------------------

Each bank costs 2.2 mW at full rate: the 2.0 mW of the 1,500 MHz grade scaled
by the access rate, which the build-time copy of the bank's Liberty gives
unchanged, because it charges a fixed energy per clock edge. Power at the
workload (TT) is at most 127 mW, 1.1's 110.3 mW scaled by the clock to
121.3 mW and 5% more. Energy per psum is the workload's power over 40 psums
a cycle: 1.1's 110.3 mW at 1,500 MHz is 1.84 pJ per psum, and the grade's
limit of 127 mW at 1,650 MHz is 1.92 pJ per psum.

Spare cells of the grade
------------------------

Functional changes land in the CSR block and the address generator: 1.2's
fix took nine cells in the CSR block, and left the group nearest it with no
AOI21. The grade keeps 1.1's grid of 40 groups and adds two groups beside
the centre of the cells of each of those two units (`Spare cells`_).

The 64-row derivative
=====================

Release 1.4 is a new hardened block for the NPU's smaller variant, whose
matrix cores compute output tiles of at most 64 rows. It keeps the 40 lanes,
the 1,500 MHz clock, the port budgets and the checks of release 1.1, and
holds half the running sums in 20 banks of the kit's two-port 64 x 64
register file (``fakeregfile_64x64``, 8.36 x 28.0 um, 10 KiB in all). It has
its own outline, pins and hand-off views. Its limits are locked as level
``acb_r64``.

Function
--------

The function is revision 1.2's on 64 rows, bit-exact against the reference
model run with 64 rows. Every row sum is taken modulo 64:

   row = (BASE[g] + i0*STRIDE0 + i1*STRIDE1 + i2*STRIDE2) mod 64

The loop counts stay 1 to 128 and their fields 7 bits wide, because they
count beats, not rows: COUNT0 = 128 with STRIDE0 = 0 sends 128 beats to one
row, as in 1.2. A loop of more than 64 beats whose strides move the row
comes back to rows that it has visited in the same pass. The block does not
detect that, just as it does not detect two groups that share rows. A
revisit adds to the row's sum only if its beat is not a first pass. A last
pass does not write, so each of its visits drains the sum stored before the
pass with its own psum, and the second result lacks the first visit's psum.
COUNT0 = 128 with STRIDE0 = 1 on a first pass
therefore keeps only the second visit's psums, which the array's sequencer
must avoid, as it must any first pass to an open sum (*Silkworm-ACB
interface*, section Result of a beat). Lanes, fold, drain
modes, event counters, resets, the throughput of one psum per lane per cycle,
the bank-write latency of 6 and the ingress-to-write bound of 8 are 1.2's.

The row count is a parameter, ``ROWS``, of the RTL, the testbench and the
model, and every row width is derived from it (6 bits at 64 rows). The count
fields are not row widths and stay 7 bits.

=========================  ================================  ================================
Item                       1.2                               1.4
=========================  ================================  ================================
Banks                      20 x ``fakeregfile_128x64``       20 x ``fakeregfile_64x64``
Rows, row width            128, 7 bits                       64, 6 bits
``drain_row``              7 bits                            6 bits
STRIDE0 to STRIDE2         7 bits, 0 to 127                  6 bits, 0 to 63
BASE0 to BASE3             7 bits, 0 to 127                  6 bits, 0 to 63
COUNT0 to COUNT2           1 to 128                          1 to 128, unchanged
ID                         0xACB00228                        0xACB00428
ROWS (0x034)               decode error                      reads 64 (0x40)
=========================  ================================  ================================

In LOOP_STRIDE and BASE, bit 6 and bit 7 of each byte are reserved: a write
ignores them and a read returns 0. Since only the low six bits are kept, a
stride or base written as a 7-bit value is taken modulo 64, so a driver that
writes 127 to step one row back on 128 rows also steps one row back on 64. The
new read-only register ROWS at 0x034 gives the row count in bits [15:0], and
a write to it answers OKAY and is ignored, as one to ID is. 0x01C and offsets
above 0x034 answer DECERR. Earlier revisions have no ROWS register and 128
rows, so a driver reads ID first. A 128-row driver's values change meaning:
a stride of 64 becomes 0, a stream to one row, and bases 0, 32, 64 and 96
become 0, 32, 0 and 32, so two groups share rows. *Silkworm-ACB interface*, section Registers, gives
the map of each revision.

The address generator keeps its four contexts and its three 7-bit counters,
and its running row and both start rows become 6-bit registers whose
additions drop the carry out of bit 5. The CSR block keeps the 7-bit count
fields and stores six bits of each stride and base byte. The forwarding
controls compare 6-bit rows, and the drain's row tags lose a bit. About 100
flops go, 50 of them in the forwarding rows of the ten bank pairs.

Area and outline
----------------

=======================================================  ======  ==========  ==========
Item                                                     Count   Each (um2)  Area (um2)
=======================================================  ======  ==========  ==========
Scan flops (``SDFHx1``), 1.1 less about 100              20,715  0.3645      7,551
Other cells, 1.1 less about 150                          37,225  about 0.1   3,760
Macros, 8.36 x 28.0 um                                   20      234.1       4,682
Total                                                                        15,993
Bounding box of an L with a quarter notch, at 62%                            34,390
Box limit: 1.1's unsnapped box scaled by 16,044/16,980,                      35,100
and half a 1.08 um step on each side
=======================================================  ======  ==========  ==========

The floorplan script derives the outline from the netlist's area, as it does
1.1's: 62% utilization on the L, with the taps' estimate, an aspect ratio of
about 1.73, a notch of half the width and half the height, and everything
snapped to 1.08 um. That gives a box of 245.16 x 141.48 um (34,685 um2
with the taps' estimate) and a notch of about 122 x 70 um, 25% of the box. The
least height, four stacked 28 um banks, is 119 um and does not bind. The
margin to the 35,100 um2 limit is small: about 107 um2 more cell area than
planned gives the next step, 246.24 x 142.56 um, or 35,104 um2, and the
notch's x falls on a half step, where the last bit of a product picks the
rounding. The outline is therefore derived once from the first synthesized
netlist, checked against the limit, and then frozen as the derivative's
setting, as the 1,650 MHz grade keeps 1.1's. The floorplan check holds the L
to 62% within two points, the notch to 20 to 30% of the box and the box to
the limit.

Banks, slices and the drain channel
-----------------------------------

The banks keep 1.1's order along the L (`Banks and lanes`_): two columns of
two under the notch, then four rows of four snaking up the west leg, every
bank upright with its pins facing west. The west leg, about 123 um wide, keeps
the 16.2 um drain channel beside the notch, so its four columns stand about
26.5 um apart. The south leg uses the same pitch. Four banks stack to 112 um
of the west leg's 139 um of rows, leaving about 9 um between banks, and two
take 56 um of the south leg's 69 um. The banks do not spread over the
height, as in 1.1, but stand 32.4 um apart, three pitches of the M6 straps,
with the first M6 strap of each rail about 3.2 um above each bank's bottom
edge (`Power grid`_). The west stack is 125.2 um high and the south one
60.4 um, each centred in its leg's rows.

A slice is the column pitch less the bank and its 1.08 um halo, about
17.0 um, of which about 15.9 um can take registers. The 64 x 64's data pins
stand 0.096 um apart, so a 0.27 um row faces two or three bits, against two
on the 128 x 64. 1.1 puts the read-data register in the row of its
``rdata_out`` pin and the other four stages (result, two forwarding stages,
ingress) in the row of the ``wdata_in`` pin, which at three bits a row would
be 12 ``SDFHx1``, 16.2 um, more than the slice. The derivative splits the
five stages over the two pin groups instead, two and three:

================  ==============  ======  ==========================================
Stage             Pin row         Column  Reason
================  ==============  ======  ==========================================
read data         ``rdata_out``   0       bank output
ingress           ``rdata_out``   1       the adder's other operand, off the loop
result            ``wdata_in``    0       bank input, and the loop's register
forwarding S6     ``wdata_in``    1       operand select, beside the result
forwarding S7     ``wdata_in``    2       operand select, beside the result
================  ==============  ======  ==========================================

The accumulate loop (result register, operand select, adder) then sits at
the ``wdata_in`` rows with three of the select's four sources, as in 1.1,
where only the read data came from the ``rdata_out`` rows. The ingress
register moves to the ``rdata_out`` rows. Its path to the result register
has the same adder but no select, so it can take the 7.3 um between the pin
groups. Moving S6 and S7 to the ``rdata_out`` rows instead would draw the
select away from the adder and lengthen the loop.

The columns stand 5.29 um apart, a third of the register room, so a row of
three bits (4.05 um) fits each column with 1.2 um between columns. Each
lane's bits keep their pins' order, so the ingress pins, registers and bank
pins still run in one order. The registers of bit b at the two pin groups
stand 7.3 um apart, against 9.5 um on the 128 x 64. The stage columns become
a setting of the slice script, and its column step follows from the most
columns at one pin group and the most bits that a row faces, so that its
default keeps 1.1's step of 4.158 um exactly and its guard fails a step that
cannot hold a row's registers.

Pins
----

The pins keep 1.1's edges, layers and order, and 1.1's scripts place them
from the outline.

===========  ==============================================  =========  ==============
Edge         Pins                                            Length     Spacing
===========  ==============================================  =========  ==============
West         ``psum_*``, 1,285 pins                          about 139  about 0.108 um
Notch west   16 lanes of ``drain_data``, 512 pins            about 68   about 0.133 um
Notch south  24 lanes of ``drain_data`` and the drain        about 120  about 0.154 um
             controls, 778 pins
South        clocks, resets, ``layer_*``, ``irq``,           about 245  0.576 um
             ``axil_*``, ``scan_*``, 138 pins
===========  ==============================================  =========  ==============

The west edge has about 2,900 M4 tracks for its 1,285 pins, and the notch
edges about 1,420 M4 and 2,500 M5 tracks, so every pin keeps a free track on
each side, as in 1.1.

Power grid
----------

The grid is 1.1's (`Power grid and layers`_). The 64 x 64 has 37 supply bars
on M4, 18 VDD and 19 VSS, alternating 0.768 um apart, and the bank grid's M5
straps at 1.728 um cross them all. M6 crosses a 28 um bank at a 10.8 um
pitch two or three times, depending on the bank's height. With two, both
ends of each M5 strap hang unfed for up to 10.8 um, and a cantilever of
length a drops as a fed span of 2a: 6.6% x (21.6/33.6)^2 x 33.6/28, or 3.3%,
scaling 1.1's figure for a strap fed at its ends, where the bank draws its
2.0 mW over 28 um rather than 33.6. The banks therefore stand on a 32.4 um
pitch with each rail's first M6 strap about 3.2 um above the bank's bottom,
so that every bank has three crossings of each rail and at most 3.2 um
unfed at each end. A fed span of 10.8 um then drops about 6.6% x
(10.8/33.6)^2 x 33.6/28, or 0.8%. The block is narrower, so M9 carries about
22 straps a rail.

Scripts and the bank
--------------------

Every script that named the 128 x 64 takes the bank from the design. Make
passes the design file's macro name to synthesis and the flow, which read its
LEF, copy its Liberty with the 2.0 mW energies, and merge it into the GDS as
an empty cell. The floorplan, macro, slice, tree, hold, grid, ECO, report and
picture scripts find the bank instances as the netlist's block instances and
read the bank's size from its master. The floorplan check, the placement
note and the threshold-voltage share take the bank's name as an argument,
and the constraints match the bank's Liberty cell by pattern. The hand-off,
scan and four-state simulations take the bank's simulation model from the
design. For 1.1, 1.2 and 1.3 each of these gives what the name did, and their
netlists and final layouts must rebuild bit for bit.

Timing budgets
--------------

The clocks, uncertainties, derates and port budgets are 1.1's. The 64 x 64's
timing arcs equal the 128 x 64's in the kit's Liberty, so the bank's read
and write paths are unchanged. The forwarding loop (result register, operand
select, adder) and the fold do not carry rows, so their budgets at SS
(`Forwarding window`_, `Fold`_) stand. The row compares in S3 lose a bit,
and the row additions in the address generator shorten by one carry, so both
gain a few picoseconds. The west edge is 4 um shorter and the south leg's
banks 7 um nearer the west edge, so the ingress paths keep their 300 ps
budget with at least 1.1's margin.

Cells, power and energy per psum
--------------------------------

Synthesis is expected to give about 58,000 standard cells, and the placed
count 1.1's within 1%. Power at the workload (TT) counts each bank at 2.0 mW,
as for the 128 x 64, from a build-time copy of the 64 x 64's Liberty with its
energies set to give that figure. The kit's own view charges 1.345 pJ an edge,
about 9.6 mW a bank. The logic is 1.1's, less about 100 flops, and the wires
are a few percent shorter, so the expected power is 108 to 110 mW, against
the limit of 114 mW (1.1's 110.3 mW and the 3.4 mW spread between three
layouts of one RTL). Energy per psum is the workload's power over 40 psums a
cycle at 1.5 GHz, about 1.82 pJ, against 1.1's 1.84 pJ. Every power figure of
the derivative is an estimate, since neither bank has a characterised power
figure.

Spare cells of the derivative
-----------------------------

The derivative carries 1.1's grid of 40 groups, placed by the same script
over its smaller L, and the 1,650 MHz grade's four groups beside the centres
of ``u_csr`` (``spare_g40`` with ``csr_clk`` flops, and ``spare_g41``) and
``u_layer.u_addrgen`` (``spare_g42``, ``spare_g43``), where a later change of
count, wrap or field width would land.

Sources and builds
------------------

The derivative's RTL and testbench are patches on 1.2's patched copies, which
make applies in the build folder, and its design file lists the composed
files. The bank's simulation model for 64 rows stands beside the patches,
since the kit's model has other ports. The model takes the row count as an
argument. New test inputs for 64
rows stand in ``tests/cases`` beside the 128-row cases. The derivative's bench
runs the sustained same-address workload, whose activity gives the power.
The equivalence checker proves its routed netlist equal to its RTL.

Verification
============

The reference model (``model/acb_model.py``) is bit-exact and writes the
vectors that the testbench replays. The self-checking testbench
(``tb/acb_tb.sv``) is written from this specification and *Silkworm-ACB
interface*, and runs on RTL and on netlists. One of its runs is a sustained
same-address workload that measures one psum per lane per cycle and the
ingress-to-write bound, and gives the activity for the power figures.
