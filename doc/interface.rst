======================
Silkworm-ACB interface
======================

This is what ``acb`` shows at its ports and registers, cycle by cycle. The
architecture behind it is in *Silkworm-ACB specification*. Widths are given
for LANES = 40, and every bus that carries lanes scales with LANES.

Every port is sampled or launched at the rising edge of its clock. A signal
presented in a cycle is sampled at the edge that ends that cycle, which we
call the cycle's closing edge. For a beat, cycle 0 is the cycle in which it
sits in its ingress register, which is the cycle after the one in which it
was presented at the ports. The edge between the two is its ingress edge.

Ports
=====

=================  ===  =======  ===========  ===========  ========================
Port               Dir  Width    Clock        Edge         Budget
=================  ===  =======  ===========  ===========  ========================
``clk``            in   1                     south        1.5 GHz
``csr_clk``        in   1                     south        750 MHz, see `Clocks`_
``rst_n``          in   1        ``clk``      south        333 ps
``csr_rst_n``      in   1        ``csr_clk``  south        333 ps
``psum_valid``     in   1        ``clk``      west         300 ps
``psum_first``     in   1        ``clk``      west         300 ps
``psum_last``      in   1        ``clk``      west         300 ps
``psum_group``     in   2        ``clk``      west         300 ps
``psum_data``      in   1,280    ``clk``      west         300 ps
``layer_start``    in   1        ``clk``      south        333 ps
``layer_done``     out  1        ``clk``      south        333 ps
``drain_valid``    out  1        ``clk``      notch        267 ps
``drain_ready``    in   1        ``clk``      notch        267 ps
``drain_row``      out  7        ``clk``      notch        267 ps
``drain_group``    out  2        ``clk``      notch        267 ps
``drain_data``     out  1,280    ``clk``      notch        267 ps
``irq``            out  1        ``csr_clk``  south        333 ps
``axil_awvalid``   in   1        ``csr_clk``  south        733 ps
``axil_awready``   out  1        ``csr_clk``  south        733 ps
``axil_awaddr``    in   12       ``csr_clk``  south        733 ps
``axil_wvalid``    in   1        ``csr_clk``  south        733 ps
``axil_wready``    out  1        ``csr_clk``  south        733 ps
``axil_wdata``     in   32       ``csr_clk``  south        733 ps
``axil_wstrb``     in   4        ``csr_clk``  south        733 ps
``axil_bvalid``    out  1        ``csr_clk``  south        733 ps
``axil_bready``    in   1        ``csr_clk``  south        733 ps
``axil_bresp``     out  2        ``csr_clk``  south        733 ps
``axil_arvalid``   in   1        ``csr_clk``  south        733 ps
``axil_arready``   out  1        ``csr_clk``  south        733 ps
``axil_araddr``    in   12       ``csr_clk``  south        733 ps
``axil_rvalid``    out  1        ``csr_clk``  south        733 ps
``axil_rready``    in   1        ``csr_clk``  south        733 ps
``axil_rdata``     out  32       ``csr_clk``  south        733 ps
``axil_rresp``     out  2        ``csr_clk``  south        733 ps
``scan_en``        in   1        static       south        0 in func, 1 in shift
``scan_in``        in   12       shift        south        shift mode only
``scan_out``       out  12       shift        south        shift mode only
=================  ===  =======  ===========  ===========  ========================

Budgets are the neighbour's share of the period, counted from the mean clock
arrival at the port registers. Every input, the clocks included, is timed
with a ``BUFx4_ASAP7_75t_L`` driving it, and every output with a 4 fF load.
``drain_valid``, ``drain_row``, ``drain_group`` and ``drain_ready`` sit at the
notch's inner corner, and ``drain_data`` spreads over both inner edges. Lane i
of ``psum_data`` and ``drain_data`` occupies bits [32i+31:32i].

Psum ingress
============

A beat is a cycle with ``psum_valid`` high. ``psum_first``, ``psum_last``,
``psum_group`` and ``psum_data`` belong to it and are ignored in other cycles.
There is no ready, and beats may come in every cycle without a gap. A beat
that belongs to a layer taking beats is accepted. Any other beat is ignored,
counted in BEAT_ERRORS and sets ERROR at the closing edge of its cycle 0.

A layer takes the beats presented from the cycle after its accepted start
until it has received LAYER_BEATS + 1 of them. Cycles without a beat do not
count.

Result of a beat
----------------

Let f be the layer's fold group size (1, 2 or 4 for FOLD = 0, 1 and 2, and 4
for FOLD = 3), p[l] the psum of lane l, r the beat's row from its group's
context, and M[r][l] the stored sum of lane l in row r. All sums wrap to
32 bits.

* Lane l is a result lane when l is a multiple of f. Its folded psum is
  q[l] = p[l] + ... + p[l+f-1], and its new value is q[l] if the beat is a
  first pass, and M[r][l] + q[l] otherwise.
* Every other lane is a non-result lane, and its new value is M[r][l].
* A beat without the last-pass flag writes the new value of every lane into
  M[r].
* A beat with the last-pass flag leaves M unchanged and sends one result to
  the drain, with the formatted new value in every result lane's slot, zero in
  every non-result lane's slot, ``drain_row`` = r and ``drain_group`` = the
  beat's group.

M[r][l] as seen by a beat includes the writes of every earlier beat, however
close. Results leave in the order of their beats. Bank contents start
undefined and are not reset, so every row must begin with a first-pass beat.

Each beat uses the fold, output mode and shift of its own layer. A row may
stay open across a layer boundary, and its result then takes the fold and
format of the layer of its last pass. The sequencer must send each row's
passes in order. A first pass to a row whose sum is still open, or a middle or
last pass to a row without one, is the sequencer's error, which the block
neither detects nor counts. The rules above still give the result.

In INT32 mode the formatted value is the new value itself. In INT8 mode it is
the new value divided by 2^SHIFT, rounded to the nearest integer with ties to
even, limited to -128 to 127 and sign-extended to 32 bits.

Timing
------

A beat's bank write happens at the closing edge of its cycle 5, exactly six
edges after its ingress edge. A result reaches the drain buffer at the closing
edge of its cycle 7, and ``drain_valid`` can first be high for it in cycle 8.

Layers
======

Start
-----

A start is a cycle with ``layer_start`` high. A start presented in cycle c is
decided in cycle c+1, when it sits in its ingress register, together with any
beat presented in cycle c. It is accepted when all of these hold in cycle c+1:

* ARMED is set,
* no layer is taking beats, or the beat presented in cycle c is the last beat
  of the layer taking beats,
* fewer than eight layers are unfinished.

A layer is unfinished from its accepted start up to and including the cycle in
which ``layer_done`` reports it, so it keeps its place among the eight until
the edge that ends that cycle. The sequencer must count a report at the same
edge. At the closing edge of cycle c+1 an accepted start copies every
descriptor field as it stood before that edge, clears ARMED, and returns the
four group contexts to their bases. Beats presented from cycle c+1 on belong
to the new layer, and a beat presented in cycle c belongs to the old layer or
is outside a layer. A start that is not accepted is refused. It is ignored
apart from START_ERRORS advancing and ERROR being set at the closing edge of
cycle c+1, and it leaves ARMED and the running layer as they were.

Completion and ``layer_done``
-----------------------------

A result leaves the drain in the cycle in which it transfers or is dropped. A
layer becomes complete in cycle k, the later of these two:

* the cycle whose closing edge writes the layer's last beat (its cycle 5), or,
  if that beat has the last-pass flag, the cycle in which its result leaves,
* the cycle in which the last of the results ahead of that beat leaves, if
  any is still in the block.

``layer_done`` is then high in exactly one cycle for that layer, in cycle k+1,
k+2 or k+3, or later only while earlier completions are still waiting to be
reported. The present RTL reports in cycle k+2 when no report waits, but the
neighbours may rely only on the range. Layers are reported in the order of
their starts, one layer in each cycle with ``layer_done`` high, so consecutive
high cycles report separate layers. Each report sets DONE at its closing edge.
A layer whose beats have not all arrived never completes, and only a core
reset discards it.

For example, layer A ends with a last pass and layer B, started right after
it, only accumulates. If A's last result waits in the drain until B's last
write has landed, both complete in the cycle in which that result transfers,
and ``layer_done`` is high for A and then for B in the next cycle.

A dropped result leaves in the cycle of its drop, but the four results ahead
of it are still in the buffer. A layer that waits on it therefore completes
when the youngest of those leaves, together with any later layer that waits
on that one.

Drain
=====

A transfer is a cycle with ``drain_valid`` and ``drain_ready`` both high.
``drain_valid`` is registered and does not depend on ``drain_ready`` in the
same cycle. While ``drain_valid`` is high and ``drain_ready`` is low,
``drain_valid``, ``drain_data``, ``drain_row`` and ``drain_group`` hold.
``drain_ready`` is ignored while ``drain_valid`` is low.

The buffer holds up to four results, including the one on the port. The
vector unit must keep to this contract: counting from the last cycle with
``drain_valid`` low, ``drain_ready`` may be low in at most three cycles with
``drain_valid`` high, and only a cycle with ``drain_valid`` low restores the
allowance. Under the contract no result is dropped.

A result that reaches the buffer at the closing edge of a cycle in which the
buffer holds four results and ``drain_ready`` is low is dropped. OVERFLOW is
set and DROP_COUNT advances at the closing edge of the next cycle. For
completion the dropped result counts as having left in the cycle of the
drop. If ``drain_ready`` is high in that cycle, the transfer frees a place at
the same edge and the result is kept.

AXI4-Lite slave
===============

The slave decodes a 12-bit byte address and ignores bits [1:0]. Data is 32
bits wide and WSTRB is honoured per byte. There are no protection ports.

While the slave holds no write, ``axil_awready`` and ``axil_wready`` are high.
After its handshake, ``axil_awready`` (or ``axil_wready``) stays low until the
cycle after the response is accepted, and the other ready stays high until its
own handshake.
It takes the address and the data in either order or together, holds one
write at a time, and takes no further address or data until that write's
response has been accepted. The write is performed at the first ``csr_clk``
edge after the slave holds both, which we call the write edge. There the
descriptor registers and IRQ_ENABLE take the new value and ``axil_bvalid``
rises, and it holds until the response is accepted. The ``csr_clk`` cycle that
begins at the write edge is the write strobe. The core side acts on ARM, on
clears of the sticky bits and on counter clears at the closing edge of the
strobe's first core cycle only, which is before the response can be accepted.

While the slave holds no read, ``axil_arready`` is high. A read samples its
register at the first ``csr_clk`` edge after its address handshake, its read
edge, where ``axil_rvalid`` rises. ``axil_rdata`` and ``axil_rresp`` hold until
the response is accepted. Reads and writes proceed independently, one of each
at a time. A read whose read edge is a write edge returns the old value.

Mapped offsets answer OKAY (2'b00). Any other offset, which is 0x01C and
every offset above 0x030 (above 0x034 in 1.4), answers DECERR (2'b11), reads
0 and ignores the write.

``irq`` is a ``csr_clk`` register. At every ``csr_clk`` edge it loads the OR of
the three sticky bits, each ANDed with its enable in IRQ_ENABLE. It rises at
the first ``csr_clk`` edge after the edge that sets an enabled bit.

Registers
=========

All reset values are 0 except ID and, in 1.4, ROWS. Reserved bits read 0 and
ignore writes.

======  ============  =======  ==========  ==========  =====================================
Offset  Register      Bits     Field       Access      Meaning
======  ============  =======  ==========  ==========  =====================================
0x000   ID            [31:8]   IDENT       RO          revision: 0xACB001 (1.1), 0xACB002 (1.2)
0x000                 [7:0]    LANES       RO          LANES (0x28): 0xACB00128 or 0xACB00228
0x004   CTRL          [0]      ARM         RW1S        reads ARMED, a 1 sets it
0x008   STATUS        [0]      DONE        W1C         a layer was reported
0x008                 [1]      OVERFLOW    W1C         a result was dropped
0x008                 [2]      ERROR       W1C         a start or a beat was refused
0x008                 [3]      ARMED       RO          a descriptor is armed
0x008                 [4]      BUSY        RO          a layer is taking beats: 1 from the cycle after an accepted start's decision cycle through the last beat's cycle 0
0x00C   IRQ_ENABLE    [2:0]    ENABLE      RW          enables for DONE, OVERFLOW, ERROR
0x010   DROP_COUNT    [15:0]   COUNT       RO, WC      dropped results
0x014   START_ERRORS  [15:0]   COUNT       RO, WC      refused starts
0x018   BEAT_ERRORS   [15:0]   COUNT       RO, WC      beats outside a layer
0x020   LAYER_CFG     [1:0]    FOLD        RW          group size 1, 2, 4 (3 acts as 4)
0x020                 [4]      MODE        RW          0 INT32, 1 INT8
0x020                 [12:8]   SHIFT       RW          INT8 right shift, 0 to 31
0x024   LAYER_BEATS   [23:0]   BEATS_M1    RW          beats per layer minus one
0x028   LOOP_COUNT    [6:0]    COUNT0_M1   RW          COUNT0 minus one
0x028                 [14:8]   COUNT1_M1   RW          COUNT1 minus one
0x028                 [22:16]  COUNT2_M1   RW          COUNT2 minus one
0x02C   LOOP_STRIDE   [6:0]    STRIDE0     RW          rows per level-0 step
0x02C                 [14:8]   STRIDE1     RW          rows per level-1 step
0x02C                 [22:16]  STRIDE2     RW          rows per level-2 step
0x030   BASE          [6:0]    BASE0       RW          base row of group 0
0x030                 [14:8]   BASE1       RW          base row of group 1
0x030                 [22:16]  BASE2       RW          base row of group 2
0x030                 [30:24]  BASE3       RW          base row of group 3
======  ============  =======  ==========  ==========  =====================================

RO fields ignore writes, and a write to ID answers OKAY. RW1S: a write of 1
with WSTRB[0] set sets ARMED, and a write of 0 has no effect. W1C: a 1 written
in a strobed byte clears the bit, and a 0 leaves it. WC: any write clears the
whole counter, whatever its data and strobes. Counters count at
the edge of their event. In revision 1.1 they wrap from 0xFFFF to 0. In
revision 1.2 they stop at 0xFFFF: an event that finds its counter at 0xFFFF
leaves it there, so a read never mistakes 65,536 events for none. The sticky
bits and ``irq`` take every event in both revisions, whatever the counter
holds. A clear acts on a saturated counter as on any other: alone it gives
0, and with an event in the strobe's first core cycle it gives 1.

Software tells the revisions apart by IDENT:

========  ========  ==========  =====================
Revision  IDENT     ID          Event counters
========  ========  ==========  =====================
1.1       0xACB001  0xACB00128  wrap from 0xFFFF to 0
1.2       0xACB002  0xACB00228  stop at 0xFFFF
1.3       0xACB002  0xACB00228  stop at 0xFFFF
1.4       0xACB004  0xACB00428  stop at 0xFFFF
========  ========  ==========  =====================

Release 1.3 is 1.2's function at 1,650 MHz and reads as 1.2. Release 1.4 is
the 64-row derivative (`The 64-row derivative`_).

ARMED lives in a core-domain flop. It is set by CTRL.ARM and cleared by an
accepted start and by ``csr_rst_n``. When AW and W complete their handshakes
at the same edge, the write edge is the next ``csr_clk`` edge, two core cycles
later, and the strobe's first core cycle is the third core cycle after the
handshake edge. A start presented in that cycle is decided in the next, on the
new ARMED, and is the earliest that is accepted. The sticky bits and counters
take their events at these ``clk`` edges, and the event's cycle is the one
that ends there:

* DONE, at the closing edge of a cycle with ``layer_done`` high,
* ERROR and START_ERRORS, at the closing edge of a refused start's decision
  cycle,
* ERROR and BEAT_ERRORS, at the closing edge of a refused beat's cycle 0,
* OVERFLOW and DROP_COUNT, at the closing edge of the cycle after a drop,
  because the drop is registered first. A clear whose first core cycle is
  the cycle right after a drop therefore leaves OVERFLOW set, or DROP_COUNT
  at 1.

Core-side state is read by the CSR side as levels.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Beats to one row 1, 2 or 3 cycles apart
     - Each beat sees every earlier write, served from the forwarding
       registers. The sums are as if each beat finished before the next began.
   * - Beats of different groups that reach one row
     - They accumulate into the same row in beat order. The row, not the
       group, names a sum.
   * - A bank read and write of one row at one edge (beats 3 cycles apart)
     - The read data is undefined and never used. Nothing shows at the ports.
   * - A non-result lane whose bank partner writes
     - The non-result lane writes its own sum back at the same edge, so it
       never reads undefined data.
   * - A start with the active layer's last beat in one cycle
     - The start is decided as usual, and the beat belongs to the old layer.
   * - A start with a beat that is not the active layer's last
     - The start is refused and counted, and the beat counts for the active
       layer.
   * - A start and a beat in one cycle with no layer taking beats
     - The beat is outside a layer and counted, and the start is decided as
       usual.
   * - A start during the previous layer's tail
     - Accepted. The tail keeps its own fold, mode and shift, and
       ``layer_done`` follows layer order.
   * - A descriptor write against a start
     - The start copies the values as they stood before its edge, and a field
       written at that edge gives its old value. Software writes the
       descriptor only while ARMED is clear, when a start is refused.
   * - CTRL.ARM and a start in the same core cycle
     - The start is decided on the old ARMED. If it is accepted, ARMED stays
       set.
   * - A clear and an event in the strobe's first core cycle
     - The event wins. The bit stays set and a counter reads 1.
   * - A clear and an event in the strobe's second core cycle
     - The clear acts first and the event then sets the bit or counts as
       usual.
   * - An event while a counter reads 0xFFFF (revision 1.2)
     - The counter stays at 0xFFFF and the sticky bit is set as usual. In
       1.1 the counter wraps to 0.
   * - A clear and an event in the strobe's first core cycle, counter at
       0xFFFF (revision 1.2)
     - The event wins over the clear, so the counter reads 1, as from any
       other value.
   * - A reset with a counter at 0xFFFF
     - The counter reads 0 after the reset and counts from there.
   * - A start with eight unfinished layers and a ``layer_done`` report in
       the same cycle
     - The start is refused, because the reported layer counts until the end
       of that cycle.
   * - Several layers complete in one cycle
     - They are queued and reported in order, one in each cycle.
   * - A result reaches a full buffer while ``drain_ready`` is high
     - The transfer frees a place at the same edge and nothing is dropped.
   * - A result reaches a full buffer while ``drain_ready`` is low
     - The result is dropped and counts as having left.
   * - An AXI read and write in one cycle
     - They are independent. A read whose read edge is the write edge
       returns the old value.
   * - An event at the first edge that samples ``rst_n`` low
     - The order is free. The event may or may not be recorded.

Resets
======

Both resets are synchronous and active low. ``rst_n`` is sampled at ``clk``
edges. ``csr_rst_n`` changes only after ``csr_clk`` edges and is sampled by
the CSR side at ``csr_clk`` edges and by the core-side CSR flops at ``clk``
edges.

====================================  ======================================  ==================================
State                                 ``rst_n``                               ``csr_rst_n``
====================================  ======================================  ==================================
Pipeline, drain buffer, active layer  emptied                                 kept, the layer runs on
and contexts, unfinished layers and
the ``layer_done`` queue
Banks                                 kept, rows in flight may be partial     kept
Descriptor and IRQ_ENABLE             kept                                    0
ARMED, sticky bits, counters          kept                                    0
AXI slave                             works                                   idle, requests dropped
====================================  ======================================  ==================================

Core reset
----------

* A beat or start presented in a cycle whose closing edge samples ``rst_n`` low
  is ignored and not counted. One presented in the cycle whose closing edge is
  the first to sample ``rst_n`` high is accepted as usual.
* ``drain_valid`` and ``layer_done`` are low in every cycle that follows an
  edge sampling ``rst_n`` low. No result leaves after the first such edge, and
  unfinished layers are never reported. ``drain_valid`` is next high for the
  result of a beat accepted after the reset.
* Beats already in the pipeline may still write their rows at the first two
  edges of the reset. After a core reset every row must begin again with a
  first-pass beat.
* The CSR side keeps working, and BUSY reads 0 once the reset has acted.

CSR reset
---------

* ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``,
  ``axil_rvalid`` and ``irq`` are low in every ``csr_clk`` cycle that follows
  an edge sampling ``csr_rst_n`` low. A handshake at such an edge is
  discarded and gets no response.
* The slave accepts a request presented in the first ``csr_clk`` cycle after
  the first edge that samples ``csr_rst_n`` high.
* The core-side CSR flops are in reset at every ``clk`` edge from the first
  ``csr_clk`` edge that samples ``csr_rst_n`` low through the ``clk`` edge
  that follows the last one. An event that takes effect at one of those edges
  is not recorded, and a start decided in a cycle that ends there is refused
  without being counted.
* A running layer continues on the descriptor it took at its start, and its
  ``layer_done`` still pulses. A report after the reset ends sets DONE.

Both resets
-----------

Each reset does what it does alone, whether the two overlap or not and in
any order, from any state. Once both have ended the block is in its reset
state, apart from the banks.

Minimum lengths
---------------

``rst_n`` must be low at four consecutive ``clk`` edges, and ``csr_rst_n`` at
two consecutive ``csr_clk`` edges, which are four ``clk`` edges.

Port-facing flops take the reset directly, and inner control flops take a
copy delayed by one register. At the first reset edge the port flops clear and
the copy loads. At the second the inner flops clear from the copy, and the
last in-flight bank write lands. The port flops must still be in reset at that
second edge, or they could take stale state from an inner flop that has not
cleared yet (a buffered result onto ``drain_valid``, a queued report onto
``layer_done``, a pending response onto ``axil_bvalid``). Two edges of a
reset's own clock is therefore the least, which sets the CSR reset at two
``csr_clk`` cycles. We set the core reset at four ``clk`` cycles, the same
time, so that one reset pulse long enough for the CSR side serves both, and so
that at least one ``csr_clk`` edge sees the core fully in reset.

Clocks
======

``clk`` runs at 666.667 ps in the functional mode. ``csr_clk`` is ``clk``
divided by two from the same source, and its rising edges coincide with every
other rising edge of ``clk``. In the shift mode both ports carry the same
100 MHz scan clock.

The integrator must deliver the two clocks to the block's ports with their
coinciding rising edges within 20 ps of each other, at every corner and in
both modes. The block's constraints add those 20 ps to the uncertainty of
every path between the two clocks, 40 ps for setup and 28 ps for hold, and
its clock tree balances the two trees at the registers that cross between
them. Every other path keeps 20 ps and 8 ps.

The 64-row derivative
=====================

Release 1.4 has 64 rows in each bank and is otherwise revision 1.2 at the
ports and registers. ``drain_row`` is 6 bits wide, and every row sum of the
address generator is taken modulo 64. Its registers differ from 1.2's in
these fields.

======  ============  =======  ==========  ==========  =====================================
Offset  Register      Bits     Field       Access      Meaning
======  ============  =======  ==========  ==========  =====================================
0x000   ID            [31:8]   IDENT       RO          0xACB004, so ID reads 0xACB00428
0x028   LOOP_COUNT    [6:0]    COUNT0_M1   RW          unchanged: counts of 1 to 128 beats
0x02C   LOOP_STRIDE   [5:0]    STRIDE0     RW          rows per level-0 step, 0 to 63
0x02C                 [13:8]   STRIDE1     RW          rows per level-1 step
0x02C                 [21:16]  STRIDE2     RW          rows per level-2 step
0x030   BASE          [5:0]    BASE0       RW          base row of group 0, 0 to 63
0x030                 [13:8]   BASE1       RW          base row of group 1
0x030                 [21:16]  BASE2       RW          base row of group 2
0x030                 [29:24]  BASE3       RW          base row of group 3
0x034   ROWS          [15:0]   ROWS        RO          rows in each bank, 0x40
======  ============  =======  ==========  ==========  =====================================

In LOOP_STRIDE and BASE, bits 6 and 7 of each byte are reserved. A write
ignores them and a read returns them as 0, so a stride or base written as a
7-bit value is kept modulo 64: 0x7F reads back as 0x3F, which still steps one
row back, and 0x40 reads back as 0. A 128-row driver's stride of 64 therefore
becomes 0, a stream to one row, and its bases 0, 32, 64 and 96 become 0, 32,
0 and 32, so two groups share rows. The block does not flag either.

ROWS ignores writes, which answer OKAY and clear nothing. Revisions before 1.4
have no ROWS register and answer DECERR at 0x034, so a driver reads ID first;
those revisions have 128 rows.

The loop counts count beats, not rows. COUNT0 = 128 with STRIDE0 = 0 sends
128 beats to one row, as in 1.2. A loop of more than 64 beats whose strides
move the row comes back to rows that it visited earlier in the same pass. The
block does not detect that. A revisit adds to the row's sum unless its beat
is a first pass (`Result of a beat`_). A last pass does not write, so each of
its visits drains the sum stored before the pass with its own psum, and the
later result lacks the earlier visit's psum. A sequencer that sends COUNT0 = 128 with STRIDE0 = 1 must therefore mark
only the first 64 beats of a tile's first pass as first.

