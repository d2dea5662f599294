==========================
Silkworm-ACB design review
==========================

Before design work the plan was reviewed against the requirements by
reviewers who had no part in it. They worked concrete cases through ordinary
operation (O), limits, errors and mode changes (L) and the budgets (B), and
reported each fault with its failing case. A second review of the port and
layer rules found five more (R). Every fix below is in *Silkworm-ACB
specification* and *Silkworm-ACB interface*.

Tests are runs of the testbench, ``tb/acb_tb.sv`` with ``+test=NAME``, and
runs are records in ``runs/``. Entries marked (planned) do not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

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
     - ``model``, ``random`` (planned): two- and three-level loops, non-zero
       strides, wrap past row 127
   * - O2
     - Layer A's last beat in cycle 0 and B's start in cycle 1. A counts as
       busy until its last result leaves the drain, so B's start is refused
       and all of B's beats are lost.
     - serious
     - Each beat carries its fold, mode, shift and last-beat flag. A start is
       accepted once the previous layer's beats are in, and ``layer_done``
       follows layer order.
     - ``layers`` (planned): back-to-back layers with different fold, mode
       and shift, no gap, every result and the lane rate
   * - O3
     - The kit's bank model is single-port and ORs its writes, so a first
       pass of 1 over a stale 2 reads back 3, and the netlist does not
       elaborate against it.
     - moderate
     - Own model on the Liberty's pins: masked overwrite, registered read, X
       on a same-row read at a write edge.
     - ``fold_format`` (fold-2 first pass over stale rows), ``forwarding``
       and ``workload`` (same-row streams) (planned)
   * - O4
     - With a two-entry drain buffer, one ready-low cycle in a single-pass
       fold-1 layer fills it for good, and a second drops a result.
     - moderate
     - A buffer of four and a limit on the vector unit of three ready-low
       cycles. Drops are flagged and counted.
     - ``drain_contract`` (planned): at the limit no drop, one cycle past it
       one drop, OVERFLOW and DROP_COUNT
   * - L1
     - A clear lasts two core cycles. A done event in the first sets DONE and
       the clear still high in the second erases it, so ``irq`` never rises.
     - serious
     - The core side applies a clear in the first core cycle only, and an
       event in that cycle wins.
     - ``csr`` (planned): done and overflow events in each core cycle of a
       clear
   * - L2
     - With a two-stage reset pipeline, a start and beats in the first three
       cycles after ``rst_n`` rises vanish, and for three cycles after it falls
       beats are taken and ``drain_valid`` stays high. The AXI side behaves
       the same.
     - serious
     - Port-facing flops take the reset directly, inner copies are at most
       one register deep, and the exact cycles and minimum lengths are
       specified.
     - ``resets`` (planned): each reset alone in mid-traffic, an access in the
       first cycle after it, both at minimum length, alone and together, from
       a random state
   * - L3
     - ``rst_n`` released before ``csr_rst_n`` and a start at cycle 5 take
       reset values, and a beat count of 0 blocks the block. A start between
       two descriptor writes mixes two layers.
     - serious
     - ARMED, set by software after the last write, consumed by a start and
       cleared by ``csr_rst_n``. A start without it is refused and counted.
     - ``csr``, ``resets`` (planned): start with ARMED clear, CSR reset
       between descriptor writes, start in every cycle of a write sequence
   * - L4
     - DONE from layer N survives a CSR reset alone while N+1 runs, so a
       re-enabled interrupt fires at once.
     - moderate
     - Status bits and counters are reset by ``csr_rst_n`` and not by
       ``rst_n``.
     - ``resets`` (planned): CSR reset with DONE and OVERFLOW set while a
       layer runs, core reset after an overflow
   * - B1
     - 13,000 scan flops at 0.3645 um2 take 4,740 of the plan's 9,000 um2,
       leaving 0.064 um2 per other cell against about 0.1. About 11,500 um2
       fills 71% of the planned 22,500 um2 L.
     - serious
     - Outline sized from 11,500 um2, 245 x 142 um with a 122 x 71 um notch,
       and recomputed from the first synthesis.
     - First synthesis area and placed utilization of the L (planned)
   * - B2
     - The macro's Liberty charges 1.345 pJ on each ``rclk`` and ``wclk``
       edge, about 9.6 mW a bank and 154 mW for sixteen, against the 32 mW
       assumed.
     - serious
     - A build-time copy of the Liberty whose energies give 2.0 mW, never
       committed. Power figures on it are estimates.
     - Sign-off power report with each bank's power (planned)
   * - B3
     - A strap over a bank fed only at its ends drops about 6.6% across
       33.6 um. The 3% is also all of the requirement, with nothing left for
       the NPU grid.
     - moderate
     - Straps over each bank fed from above at 13 um or less. The 3% is
       measured from the block's M9 pins.
     - Sign-off drop figure and voltage map (planned)
   * - B4
     - Clock to QN 94, wire 35, 4:2 compressor 130, adder 290 and select
       50 ps need 674 ps with OCV, setup and uncertainty, against 666.7 ps.
     - moderate
     - Pair sums in S1 and sums of four in S2, so the write still lands six
       edges after ingress.
     - Placed timing at SS with the fold paths' slack (planned)
   * - B5
     - The 80,000 is placed cells, and placement adds hold buffers and kept
       registers, so LANES set from the synthesized count can pick the wrong
       multiple of four.
     - moderate
     - LANES from the first placed count, and the synthesized count held
       under about 110,000.
     - First synthesis and placement counts (planned)
   * - R1
     - Three ready-low cycles fill the buffer to four. A one-cycle gap in
       results drains one, and under the old per-burst rule the next burst
       starts with a fresh allowance, so its second ready-low cycle drops a
       result.
     - serious
     - The contract is stated on port signals: at most three ready-low cycles
       with ``drain_valid`` high, restored only by a cycle with
       ``drain_valid`` low.
     - ``drain_contract`` (planned): ready-low patterns across gaps in results
   * - R2
     - Both clocks are created on their ports with aligned edges, so any
       skew between the two ports at the top level goes untimed and can
       break hold on the CSR-to-core paths.
     - serious
     - The integrator keeps the two ports within 20 ps, and the constraints
       add 20 ps to setup and hold uncertainty between the clocks.
     - Sign-off timing of the paths between ``clk`` and ``csr_clk`` at every
       corner (planned)
   * - R3
     - A layer whose last result is dropped never sees it leave the drain, so
       ``layer_done`` never comes and software waits for ever.
     - serious
     - A dropped result counts as having left. ``layer_done`` stays in
       layer order.
     - ``drain_contract`` (planned): a dropped last result, then its
       ``layer_done``
   * - R4
     - With fold 2, lane 0 of a bank writes while lane 1 is masked. A beat
       three cycles later reads the row at the write edge, the whole word is
       X, and lane 1 has no forwarding source.
     - serious
     - Every lane of a writing beat writes. Non-result lanes add zero to
       their sum and write it back, also on a first pass, and are forwarded.
     - ``fold_format``, ``forwarding`` (planned): fold 2 and 4 at distance
       three, non-result lanes unchanged
   * - R5
     - A layer whose last result has just left and a later accumulate-only
       layer complete in one cycle, and a single pulse cannot report both.
     - serious
     - One layer for each cycle with ``layer_done`` high, completions queued
       in order, at most eight unfinished, a ninth start refused and counted.
     - ``layers`` (planned): several completions in one cycle, eight
       unfinished layers and a refused ninth start
