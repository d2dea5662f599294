==========================
Silkworm-ACB design review
==========================

Before design work the plan was reviewed against the requirements by
reviewers who had no part in it. They worked concrete cases through ordinary
operation (O), limits, errors and mode changes (L) and the budgets (B), and
reported each fault with its failing case. A second review of the port and
layer rules found five more (R). Every fix below is in *Silkworm-ACB
specification* and *Silkworm-ACB interface*.

The failing cases are quoted as the reviewers gave them, at 32 lanes. Tests
are runs of the testbench, ``tb/acb_tb.sv`` with ``+test=NAME``. Its runs are
``workload``, ``formats``, ``layers``, ``drain``, ``stale``, ``csr``,
``resets``, ``model`` (the model's vector cases ``mixed`` and ``same_row``)
and ``random`` with seeds 1 to 3, the third with resets. Checks of our own are
make targets, among them ``make model`` and ``make model-faults`` for the
Murphi models of forwarding and layer control. Run records are in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 27 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - COUNT0 = 3, STRIDE0 = 5, COUNT1 = 2, STRIDE1 = 1 must give rows 0, 5,
       10, 1, 6, 11. One running row plus STRIDE1 gives 11 after 10, and every
       later row is wrong.
     - serious
     - A start row for levels 1 and 2 in each context. A wrap restarts the
       row from the advanced start row.
     - ``formats``: rows 0, 5, 10, 1, 6, 11, a three-level loop wrapping past
       row 127 and four interleaved groups. ``model`` (``mixed``) and
       ``random`` seeds 1 to 3
   * - O2
     - Layer A's last beat in cycle 0 and B's start in cycle 1. A counts as
       busy until its last result leaves the drain, so B's start is refused
       and all of B's beats are lost.
     - serious
     - Each beat carries its fold, mode, shift and last-beat flag. A start is
       accepted once the previous layer's beats are in, and ``layer_done``
       follows layer order.
     - ``layers``: seven layers with different fold, mode and shift, starts
       with the last beat and during the tail. ``workload``: lane rate 1.0
       across three layers back to back. ``make model``: a start in the cycle of the
       previous layer's last beat
   * - O3
     - The kit's bank model is single-port and ORs its writes, so a first
       pass of 1 over a stale 2 reads back 3, and the netlist does not
       elaborate against it.
     - moderate
     - Own model on the Liberty's pins: masked overwrite, registered read, X
       on a same-row read at a write edge.
     - ``stale``: folded first passes over stale rows, read 1 to 5 cycles
       behind the last write. ``workload`` and ``model`` (``same_row``):
       same-row streams. ``make model``: the same-edge read never reaches
       the adder. ``make model-faults``: no S7 forward and oldest forward
       first are found. ``make xcheck-netlist``: the netlist on our bank
       model
   * - O4
     - With a two-entry drain buffer, one ready-low cycle in a single-pass
       fold-1 layer fills it for good, and a second drops a result.
     - moderate
     - A buffer of four and a limit on the vector unit of three ready-low
       cycles. Drops are flagged and counted.
     - ``drain``: three ready-low cycles together or apart with no drop,
       four with one drop, OVERFLOW and DROP_COUNT. ``make model``: the
       buffer full within the contract. ``make model-faults``: a buffer of
       three results is found
   * - L1
     - A clear lasts two core cycles. A done event in the first sets DONE and
       the clear still high in the second erases it, so ``irq`` never rises.
     - serious
     - The core side applies a clear in the first core cycle only, and an
       event in that cycle wins.
     - ``csr``: clears of DONE and OVERFLOW against their events from two
       cycles before to two after the clear's first core cycle
   * - L2
     - With a two-stage reset pipeline, a start and beats in the first three
       cycles after ``rst_n`` rises vanish, and for three cycles after it falls
       beats are taken and ``drain_valid`` stays high. The AXI side behaves
       the same.
     - serious
     - Port-facing flops take the reset directly, inner copies are at most
       one register deep, and the exact cycles and minimum lengths are
       specified.
     - ``resets``: each reset alone in mid-traffic, a start and an AXI access
       in the first cycle after it, both at minimum length, alone and
       together. ``random`` seed 3 with resets. ``make xcheck``: control
       outputs known after reset, on the RTL and the netlist
   * - L3
     - ``rst_n`` released before ``csr_rst_n`` and a start at cycle 5 take
       reset values, and a beat count of 0 blocks the block. A start between
       two descriptor writes mixes two layers.
     - serious
     - ARMED, set by software after the last write, consumed by a start and
       cleared by ``csr_rst_n``. A start without it is refused and counted.
     - ``csr``: a start with ARMED clear, a start in every cycle of a
       descriptor write sequence, a CSR reset between descriptor writes.
       ``resets``: ``rst_n`` released before ``csr_rst_n``
   * - L4
     - DONE from layer N survives a CSR reset alone while N+1 runs, so a
       re-enabled interrupt fires at once.
     - moderate
     - Status bits and counters are reset by ``csr_rst_n`` and not by
       ``rst_n``.
     - ``resets``: a CSR reset with DONE and OVERFLOW set while a layer runs,
       a core reset after an overflow
   * - B1
     - 13,000 scan flops at 0.3645 um2 take 4,740 of the plan's 9,000 um2,
       leaving 0.064 um2 per other cell against about 0.1. About 11,500 um2
       fills 71% of the planned 22,500 um2 L.
     - serious
     - Outline sized from 11,500 um2, 245 x 142 um with a 122 x 71 um notch,
       and recomputed from the first synthesis. At 40 lanes it is
       252.72 x 145.80 um with a 126.36 x 72.36 um notch.
     - First synthesis and placement at 40 lanes, see ``runs/``.
       ``make floorplan-check``: utilization of the L at 62% within two
       points
   * - B2
     - The macro's Liberty charges 1.345 pJ on each ``rclk`` and ``wclk``
       edge, about 9.6 mW a bank and 154 mW for sixteen, against the 32 mW
       assumed.
     - serious
     - A build-time copy of the Liberty whose energies give 2.0 mW, never
       committed. Power figures on it are estimates.
     - Sign-off power and IR checks, see ``runs/``
   * - B3
     - A strap over a bank fed only at its ends drops about 6.6% across
       33.6 um. The 3% is also all of the requirement, with nothing left for
       the NPU grid.
     - moderate
     - Straps over each bank fed from above at 13 um or less. The 3% is
       measured from the block's M9 pins.
     - Sign-off power and IR checks, see ``runs/``
   * - B4
     - Clock to QN 94, wire 35, 4:2 compressor 130, adder 290 and select
       50 ps need 674 ps with OCV, setup and uncertainty, against 666.7 ps.
     - moderate
     - Psums registered beside the fold unit in S2, pair sums in S3, and the
       sum of four added into the lane's S4 addend register at the end of
       cycle 3, so the write still lands six edges after ingress.
     - ``make place-timing``: slack at SS by kind of path, and the final
       timing, see ``runs/``. ``make slices-check``: lane registers within
       2 um of their sites
   * - B5
     - The 80,000 is placed cells, and placement adds hold buffers and kept
       registers, so LANES set from the synthesized count can pick the wrong
       multiple of four.
     - moderate
     - LANES from the first placed count, and the synthesized count held
       under about 110,000.
     - First placement counts at 32 and 40 lanes and the synthesized count
       at 40, see ``runs/``
   * - R1
     - Three ready-low cycles fill the buffer to four. A one-cycle gap in
       results drains one, and under the old per-burst rule the next burst
       starts with a fresh allowance, so its second ready-low cycle drops a
       result.
     - serious
     - The contract is stated on port signals: at most three ready-low cycles
       with ``drain_valid`` high, restored only by a cycle with
       ``drain_valid`` low.
     - ``drain``: three ready-low cycles, a one-cycle gap, three more (two
       drops), and the same with an empty buffer between (no drop).
       ``random``: ``drain_ready`` under the contract. ``make model``: no
       drop in a burst that kept the contract. ``make model-faults``: a
       buffer of three results is found
   * - R2
     - Both clocks are created on their ports with aligned edges, so any
       skew between the two ports at the top level goes untimed and can
       break hold on the CSR-to-core paths.
     - serious
     - The integrator keeps the two ports within 20 ps, and the constraints
       add 20 ps to setup and hold uncertainty between the clocks.
     - Sign-off timing of the paths between ``clk`` and ``csr_clk`` at every
       corner, see ``runs/``
   * - R3
     - A layer whose last result is dropped never sees it leave the drain, so
       ``layer_done`` never comes and software waits for ever.
     - serious
     - A dropped result counts as having left. ``layer_done`` stays in
       layer order.
     - ``drain``: a layer's last result dropped, then its ``layer_done``.
       ``make model``: the liveness property. ``make model-faults``: a
       dropped result that completes nothing is found
   * - R4
     - With fold 2, lane 0 of a bank writes while lane 1 is masked. A beat
       three cycles later reads the row at the write edge, the whole word is
       X, and lane 1 has no forwarding source.
     - serious
     - Every lane of a writing beat writes. Non-result lanes add zero to
       their sum and write it back, also on a first pass, and are forwarded.
     - ``stale``: fold 2 and 4 with a reader 1 to 5 cycles behind.
       ``formats`` and ``model`` (``same_row``): non-result lanes unchanged.
       ``make model``: the second lane of a fold group.
       ``make model-faults``: a non-result lane that does not write is found
   * - R5
     - A layer whose last result has just left and a later accumulate-only
       layer complete in one cycle, and a single pulse cannot report both.
     - serious
     - One layer for each cycle with ``layer_done`` high, completions queued
       in order, at most eight unfinished, a ninth start refused and counted.
     - ``drain``: four accumulate-only layers behind a held result, reported
       one a cycle, and eight unfinished layers with a refused ninth start.
       ``make model``: two layers completing in one cycle.
       ``make model-faults``: a written last beat that completes at once and
       a slot freed a cycle late are found

Three checks cover what the review did not raise. ``make equiv`` proves the
newest netlist equivalent to the RTL, with ``scan_en`` held low on a layout
netlist. ``make scan-sim`` shifts through all twelve chains of the final
layout in simulation, and ``make vt-share`` holds SLVT to 25% of the standard
cells.

Revision 1.2
============

Before the edit script of the metal-only revision 1.2 was written, its plan
(*Silkworm-ACB revision 1.2: metal-only functional ECO*) was reviewed by a
reviewer who had no part in it, against the requirements, the specification
and the interface. The reviewer worked the cases in a simulation of the
patched CSR block and evaluated the 1.1 netlist's cones with random and
exhaustive vectors. Tests named ``saturate`` and ``csr`` are runs of the
patched testbench, and ``make eco-*`` targets are the revision's own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 27 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The new enable term starts at counter flops clocked behind their own
       clock gate and runs through the incrementer's 15-stage carry. With
       the carry into bit 15, an AOI21 and the old OR2, START_ERRORS and
       BEAT_ERRORS miss the clock gate's setup at SS (the routed trial read
       -9.1 and -46.0 ps).
     - serious
     - Take the carry into bit 14 and AND bits 14 and 15 from their QN
       outputs in a spare NOR2. The two counters with the least slack take
       the nearest AOI21s.
     - The ECO stage's report of every path through a new gate at SS and FF
       (``6_final_eco_paths.rpt``), and sign-off's ``slack`` on the ECO
       layout
   * - E2
     - The plan quoted hold slacks of ``axil_rdata[8]`` and ``[9]`` as setup,
       left out the enables' clear paths and underestimated the new wires.
     - moderate
     - The plan's timing section gives each path kind, corner and the wire
       lengths of the routed ECO.
     - The same path report
   * - E3
     - Without a testbench patch every run of the patched bench fails on
       the ID, and the bench's model of the counters still wraps.
     - serious
     - The testbench patch expects IDENT 0xACB002 and a model whose counters
       stop at 0xFFFF; make fails if a patch is missing.
     - ``make eco-bench``: all twelve runs. ``saturate`` fails on a patch
       whose counters still wrap (a planted fault of the ECO sign-off)
   * - E4
     - One event at 0xFFFF and one clear miss the cases that break a
       saturating counter: events in consecutive cycles across 0xFFFE,
       0xFFFF, 0xFFFF, a reset at 0xFFFF, an event right after a clear, and
       the sticky bit and ``irq`` at saturation.
     - moderate
     - ``saturate`` covers each counter through these cases, and the
       changed lines get mutants of their own.
     - ``saturate``; ``make eco-mutants``
   * - E5
     - *Silkworm-ACB interface* still gave IDENT 0xACB001 and wrapping
       counters, and had no row for events or clears at 0xFFFF.
     - moderate
     - Its Registers section gives both revisions and how software tells
       them apart, and *Where requests meet* has the saturated cases.
     - The testbench patch, written from those rows
   * - E6
     - The plan named a gate that the stage's rule for choosing spares would
       not take, and a net count that did not follow from the patch.
     - minor
     - The plan lists every spare cell and pin in the order the stage takes
       them, and derives the bound of 26 rerouted nets.
     - Sign-off's ``frozen`` and ``goals``: ``nets_rerouted`` read 26
   * - E7
     - The sign-off set-up of the ECO was incomplete.
     - minor
     - A configuration of its own with a ``[frozen]`` table and goals for
       cells and nets. The frozen check passed without ``except``, since no
       spare cell is added, moved or resized.
     - Sign-off of the ECO configuration
   * - E8
     - The inverted drop event and the QN outputs of bits 14 and 15 are
       also scan links, and rerouting them lengthens shift paths.
     - minor
     - Scan shift and the four-state reset simulation run on the ECO
       netlist too, and the shift mode is timed on the ECO layout.
     - ``make eco-scan-sim`` and ``make eco-xcheck``; sign-off's ``slack`` in
       the shift mode

The reviewer found no fault in these cases: events in four consecutive
cycles from 0xFFFD, a clear alone and a clear with an event at 0xFFFF, an
event right after a clear, each reset in mid-count and at 0xFFFF, scan shift
at 0xFFFF (the test enable opens every gate and the flops take SI), a CSR read
in the cycle a counter saturates (0xFFFE or 0xFFFF, as for any level), the
netlist's carries and bits (compared on 32,768 vectors each), the ID select
and the other read words (40,000 vectors), and hold at the clock gates.

Release 1.3, the 1,650 MHz grade
================================

Before any change to the grade's RTL or flow, the grade's plan (specification,
section *The 1,650 MHz grade*) was reviewed by a reviewer who had no part in
it, against the requirements, the specification and the grade's locked
limits. The reviewer recomputed the budgets at SS and FF and read the
grade's first flow run, g1 (1.2's RTL synthesized at 606 ps on 1.1's flow),
which finished during the review. Figures named g1, g2 and so on are the
flow's final reports of those runs (``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 27 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The floorplan derives the die from the netlist's area at 62%. The
       grade's netlist is 57.7 um2 larger, so g1's die came out
       252.72 x 146.88 um (37,119.5 um2, over the locked 36,847) and the
       west pins moved up by 1.06 um.
     - serious
     - The floorplan takes a given outline (``FLOORPLAN_OUTLINE``), and the
       grade gives it 1.1's die and notch.
     - Sign-off's ``frozen`` (pins, pin order and outline against 1.1's
       final DEF) and the floorplan check
   * - G2
     - The locked limits give ``csr_rst_n`` and ``irq`` 50% of the delay's
       clock. Timed against ``csr_clk`` as in 1.1, that asks for 606.1 ps,
       which leaves the core-side copy of ``csr_rst_n`` no time at all,
       while the grade's budget is 303 ps.
     - serious
     - Both ports are timed against ``clk``, whose 50% is 303 ps, with
       20 ps more setup budget for the skew between the clocks at the
       ports. Paths into ``csr_clk`` flops then carry the crossing's 40 ps
       and 28 ps of uncertainty, more than 1.1 gave them. Run g2 showed
       that timing them from the ``clk`` edge halfway through a
       ``csr_clk`` period left the CSR block's gate enables +0.9 ps in
       sign-off; ``csr_rst_n`` changes only at ``csr_clk`` edges, so a
       multicycle path gives those loads the whole period.
     - Sign-off's ``sdc``, ``exceptions`` and ``slack`` checks of the grade
   * - G3
     - The grade had no sign-off configuration, so the scan ports had no
       functional budget (1.1's 0.333 ns fails the grade's 303 ps).
     - serious
     - ``signoff/acb_1650.toml``: the scan ports at 50% of the core
       period, a ``[frozen]`` table keeping pins, pin order and outline,
       the grade's views under ``[[rebuilt]]`` and its own faults.
     - Sign-off of the grade, lock included
   * - G4
     - The views check's top constraints ran the clocks at 1.5 GHz.
     - moderate
     - ``constraints/acb_1650_views_top.sdc`` at 606.061 ps, used by the
       grade's views check.
     - ``make grade-views-check`` and its planted faults
   * - G5
     - The plan budgeted the loop, the fold, the ingress and the ports,
       and left out the drain's D1 and D2 stages and the address
       generator, which were as tight as the loop in 1.1. g1's five
       worst ends were in the drain: ``result_q`` to ``shifted_q`` at
       -65.3 ps through cells at 174 to 181 ps of slew, and the rounding
       masks to ``round_up_q`` at -48.5 ps.
     - serious
     - The plan lists them. The repairs may spend area on period and close
       every end in reach (``REPAIR_AREA_PER_PERIOD``,
       ``REPAIR_CLOSE_REACHABLE``): the repair of g1 had stopped with 6,984
       um2 free, because 1% of the period was priced at 2.5% of area.
     - The grade's corner reports and sign-off's ``slack``
   * - G6
     - The plan expected +21 ps on the ingress paths from scaling 1.1. g1
       read -10.5 ps (psum_data[243] to lane 7), with the port buffer at
       199.5 ps of slew and 276.7 ps on ``psum_data[246]``.
     - serious
     - See the release record: the ingress of the south-leg lanes.
     - The grade's corner reports and sign-off's ``slack``
   * - G7
     - Inputs into clock-gate enables were left out of the plan:
       ``psum_valid`` to the S0 gates read -32.2 ps in the flow and
       ``drain_ready`` to the drain gates -8.6 ps. The gate's clock comes
       about 150 ps before the port registers' mean arrival, against which
       the budgets count, and its enable setup is 51 to 55 ps at SS.
     - serious
     - R3: ``psum_valid`` and ``drain_ready`` enable a clock gate for each
       lane (ingress, drain entries, drain output), which drives one leaf
       and so sees the clock later. Run g2, before R3, was left +1.3 ps on
       ``drain_ready`` in sign-off. The tree builder's own copies of gates
       (run g3) made none.
     - The grade's corner reports and sign-off's ``slack``; the equivalence
       proof of the grade's netlist against 1.2's RTL
   * - G8
     - Several figures of the plan were off: the clk-to-csr_clk path starts
       at a lockup latch that launches on the falling edge, so it loses
       30.3 ps, not 60.6, and the insides at 1,500 MHz are 333.7, 399.7 and
       600.3 ps.
     - minor
     - The plan's tables and text are corrected.
     - This review
   * - G9
     - R1 (the operand select out of the loop) leaves the select-to-result
       paths, as tight as the loop in 1.1, with the fan-out and the AND-OR
       and adds a 2:1 mux after them. Synthesis at 606 ps gained 32 ps on
       the loop, not 50, and the loop is already mostly SLVT.
     - serious
     - R1 is dropped.
     - g1 and g2 against the plan
   * - G10
     - R2 (the sum of four in carry-save form) leaves cycle 3 as deep as
       it is and changes what ``pair_q`` holds in fold-4 beats, which
       breaks the rule of the same registers.
     - serious
     - R2 is dropped.
     - g1 and g2 against the plan
   * - G11
     - Hold at FF: g1 read +3.5 ps on a scan link, and +7.1 to +7.2 ps at
       the bank inputs, ``addend_q`` to ``result_q`` and the drain outputs;
       hold cells rose from 1,882 to 2,803, 1,495 of them on psum inputs.
     - moderate
     - The flow's hold margins stay; sign-off's FF hold is read on every
       grade layout and recorded. Run g6 passed functional hold but missed
       shift-mode hold at FF by 8.6 ps from ``csr_rst_n`` to
       ``u_csr.core_csr_rst_n``: the shift mode times that port against
       ``csr_clk`` with the crossing's 28 ps, the grade's flow against
       ``clk``. The route stage's last hold repair also reads the port's
       hold against ``csr_clk`` (``constraints/acb_1650_route_hold.sdc``).
     - Sign-off's ``slack`` at FF, in both modes
   * - G12
     - A spare group at the CSR block with its flops on ``clk`` could not
       serve a fix that needs a ``csr_clk`` flop without changing the
       clock tree.
     - moderate
     - The CSR block gets two groups, the first with its flops on
       ``csr_clk``.
     - The grade's placement note
   * - G13
     - The power limit leaves about 5.7 mW over 1.1's power scaled by the
       clock, for more hold cells, fewer RVT swaps and any added logic.
     - moderate
     - Power is measured on every grade layout that goes to sign-off; R1,
       which would have added 40 adders, is dropped.
     - Sign-off's ``power`` of the grade

Release 1.4, the 64-row derivative
==================================

Before any change to the derivative's RTL or flow, its plan (specification,
section *The 64-row derivative*) was reviewed by a reviewer who had no part in
it, against the requirements, the specification, the interface and the
derivative's locked limits. The reviewer worked a stream to row 63, sums that
wrap modulo 64 with counts of 64 and strides of 63, writes to the CSR bits
above a 6-bit field, a count of 128 on 64 rows, the 1.2 counters, each reset
in mid-traffic, the outline against the floorplan script's own arithmetic, and
the power goal. Those cases that showed no fault are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 27 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The model masks and checks the count fields with the row mask, so at
       64 rows COUNT0 = 128 becomes 64: COUNT0 = 128, COUNT1 = 2, STRIDE1 = 5
       puts beat 64 on row 5 instead of row 0.
     - moderate
     - The count fields stay 7 bits in the plan, the model, the testbench
       and the RTL. Only rows, start rows, strides and bases follow
       ``ROWS``.
     - The model's self-test at 64 rows, and the case ``r64_mixed``
       (COUNT0 = 128 with COUNT1 = 2)
   * - D2
     - The plan gave COUNT0 = 128 with STRIDE0 = 1 as normal use. On a
       first pass the second visit of each row overwrites the first, and a
       last pass drains every row twice, the second result without the
       first beat's psum.
     - moderate
     - The specification states that a loop of more than 64 beats revisits
       rows within its pass, that the block does not detect it, and what
       results follow. COUNT0 = 128 with STRIDE0 = 0 is the example of a
       count of 128.
     - A directed test of the revisit (first pass on beats 0 to 63, then a
       middle and a last pass) against the model
   * - D3
     - The derived box (245.16 x 141.48 um, 34,685 um2) clears the 35,100 um2
       limit by less than 1% of the cell area: 107 um2 more cells give
       246.24 x 142.56 um, 35,104 um2. The notch's x also falls on a half
       step, where the last bit of a product decides the rounding.
     - moderate
     - The outline is derived once from the first synthesized netlist,
       checked against the limit and frozen as a setting of the
       derivative's layout.
     - The floorplan check, which also holds the box to the limit, and
       sign-off's ``die_area_um2`` goal
   * - D4
     - M6 at a 10.8 um pitch crosses a 28 um bank only twice at some
       heights, leaving both ends of each bank strap unfed for up to
       10.8 um, about 3.3% of drop by the plan's own scaling, not the 0.8%
       that it gave. The 64 x 64 has 37 supply bars, not 39.
     - moderate
     - The banks stand on a 32.4 um pitch, three M6 pitches, with each
       rail's first M6 strap about 3.2 um above the bank's bottom edge.
     - Sign-off's static IR drop for each rail
   * - D5
     - The slice script divides the slice by four columns and guards two
       registers a row. With only the stage columns changed, its step would
       be 3.94 um while a row of three registers takes 4.05 um, and the
       registers would be pushed west without a message.
     - moderate
     - The step follows from the most columns at one pin group and the
       most bits that a row faces, and the guard from the registers that a
       row holds. 1.1's step stays 4.158 um.
     - The slice check, and 1.1, 1.2 and 1.3 rebuilt bit for bit
   * - D6
     - About twenty files beyond those the plan named take the bank's name
       or LEF: the flow's setup, ECO, report and picture scripts, the
       floorplan check, the placement note, the GDS merge, synthesis, the
       four-state and scan simulations, the hand-off rules and the sign-off
       configurations. The plan had no simulation model of the 64 x 64.
     - moderate
     - The plan lists every kind of user. Each takes the bank from the
       design or by query, and the model of the 64 x 64 stands beside the
       derivative's patches.
     - 1.1, 1.2 and 1.3 rebuilt bit for bit, and the derivative's flow
   * - D7
     - 1.2's testbench declares ``drain_row`` 7 bits wide, masks strides
       and bases with 7 bits, expects 0x034 to answer DECERR and ID
       0xACB00228. On 1.4 the four-state run would see bit 6 undriven, and
       a write of 0x00FF407F to LOOP_STRIDE would read back 0x003F003F
       against an expected 0x007F407F.
     - moderate
     - The derivative's testbench takes these widths, masks and values from
       its row count, and reads ID and ROWS as the specification gives them.
     - The derivative's bench and four-state runs, and the CSR test with
       0x7F, 0x40 and 0xFF under partial strobes
   * - D8
     - 128-row tests alias at 64 rows: bases 0, 40, 80 and 122 become 0,
       40, 16 and 58, and a stride of 64 becomes 0, so groups share rows and
       the tests of group separation become tests of sequencer errors. The
       random workload allows up to 160 rows a pass.
     - minor
     - 64-row variants with bases under 64 and disjoint tiles, and the
       random workload capped at 64 rows a pass.
     - The derivative's bench
   * - D9
     - The interface says that every reset value is 0 except ID, gives the
       DECERR range as 0x01C and above 0x030, and has no row for 1.3 or 1.4
       in its table of revisions. It does not say that earlier revisions
       have no ROWS register, or how a 7-bit value reads back.
     - minor
     - *Silkworm-ACB interface* gains the 1.4 column, ROWS, the read-back
       of the 6-bit fields and the table rows.
     - The documents, and the CSR test of D7
   * - D10
     - Moving both forwarding registers to the ``rdata_out`` rows would put
       three of the operand select's four sources 7.3 um from the adder and
       draw the select away from it, on a loop that 1.1 closed with little
       margin.
     - minor
     - The ``rdata_out`` rows take the read-data and ingress registers, and
       the ``wdata_in`` rows the result and both forwarding registers, so the
       loop keeps 1.1's arrangement.
     - Setup of the loop's endpoints in the first placed run and in
       sign-off at SS

Cases without a fault: a stream to row 63 (every count at 1, and COUNT0 = 128
with STRIDE0 = 0) keeps valid 6-bit addresses and drains the whole sum;
BASE = 63, STRIDE0 = 63, STRIDE1 = 1, COUNT0 = 64, COUNT1 = 2 gives rows 63
down to 0 and then 0, 63 down to 1, and 6-bit additions match the closed form
for every descriptor; taking the bits above a field as reserved gives the same
stored value as taking the value modulo 64; every revisit inside one level-0
loop of 128 beats comes at least four beats apart or at a stride of 0 or 32,
inside 1.2's forwarding window; the event counters and both resets do not
depend on the row width; the pin spacing leaves a free track between
neighbouring pins on every edge; and the 64 x 64's Liberty differs from the
128 x 64's only in its address width and area, so the 2.0 mW copy and the
108 to 110 mW estimate stand.
