Two control faults mended in releases 1.1 to 1.4
==================================================

Two faults in the RTL that every release shares showed at the ports of all four, on legal inputs.
Both are mended at their cause in ``rtl/``, in the grade's ``grade/rtl/acb_drain.sv`` and in the
derivative's patch, and every release was laid out again (commit f7dabad).

Start at the first CSR-reset edge
---------------------------------

*Silkworm-ACB interface*, section Resets, puts the core-side CSR flops in reset at every ``clk``
edge from the first ``csr_clk`` edge that samples ``csr_rst_n`` low, and refuses a start decided
in a cycle that ends there without counting it. The layer control decided the start on ARMED,
which is reset by the core copy of ``csr_rst_n``, one ``clk`` register behind the port. With the
shortest CSR reset, low from just after a CSR edge E0 and sampled low at E2 and E4, the copy goes
low at E1, so ARMED still read 1 in the cycle that ends at E2 and the layer control, which is on
``rst_n``, took a start decided there on the descriptor as it stood before the reset. Its beats
were taken, its results left the drain and ``layer_done`` reported it.

``acb_csr`` now gives the core copy to ``acb_layer``, which refuses a start while it is low. The
other core-side decisions that read CSR state in that cycle act on flops that are in reset at that
edge (ARM, the sticky bits, the three counters), so nothing else needed a change.

Completion behind a dropped result
----------------------------------

A layer is complete when its last beat is written or its last result has left, and every older
result has also left (*Silkworm-ACB specification*, Layer control). The drain counted a result as
left when it transferred or was dropped. A dropped result is younger than the four results in the
buffer, so counting it at once stood in for an older result that was still there: with layer A's
four results held and layer B's result dropped, A was reported in cycle 25, two cycles after its
third result left and while its fourth was still on the port, and from four drops on A was reported
before any of its results had left. The block then counted A as finished against the limit of
eight unfinished layers.

Completion now counts the results that the buffer keeps and those that transfer, so a dropped
result takes no place in either count. At S5 each layer's last beat writes a threshold that
counts the results in D1 and D2 and its own as kept. A marker follows the beat and, in the cycle
after its D2 cycle, writes the exact count over it. The early value is never below the exact one
and differs from it only after a drop, when the layer waits on four transfers anyway, so reports
without drops keep their cycle (k+2 when none waits).

The first version chose the kept count with ``drain_ready`` in the cycle itself. In the grade, whose
``drain_ready`` path into the buffer's clock-gate enables had +3.6 ps in so-10, that path then
closed at -16.0 ps at SS in the flow's corner report. ``kept_q`` now takes a drop off one cycle late
from the registered drop, and no threshold reads ``drain_ready``; the grade's next layout closed
at +4.1 ps.

Tests
-----

``tb/acb_tb_fixes.patch`` adds both cases to the project's testbench and corrects its reference,
which counted a drop as left at once and took a start decided while ``csr_rst_n`` was low. It is
applied to a copy of the locked testbench for 1.1 and ahead of each other release's own patch.
The run ``resets`` now starts at each of E1 to E6 with the shortest CSR reset, and beside another
layer's last beat; the run ``drain`` holds layer A's four results behind 1 to 7 of B's drops, with
A's last beat a last pass or only an accumulation, and checks ``drain_valid``, ``layer_done`` and
DROP_COUNT at exact cycles.

================  ====================================  ====================================
Release           ``resets``, RTL of 0696f7c / now      ``drain``, RTL of 0696f7c / now
================  ====================================  ====================================
1.1               fail / pass                           fail / pass
1.2               fail / pass                           fail / pass
1.3               fail / pass                           fail / pass
1.4               fail / pass                           fail / pass
================  ====================================  ====================================

On the old RTL ``resets`` stops at ``drain_valid high with no result due (row 8 group 0)``, the
taken start's first result in its cycle 8, and ``drain`` at ``layer_done for A in cycle 25, A
completes in cycle 25``. Every other run of each release passes on the new RTL, and both runs also
pass on 1.1 in the four-state simulator and fail there on the old RTL. ``make fix-mutants``
catches 30 of 30 mutants of the changed lines on 1.1's bench (518 s). Sign-off plants a reverted
start (``start_in_csr_reset``) and a drop counted at once (``drop_counts_at_once``) in 1.1's
configuration, and the grade's own drain fault in its configuration.

Layout
------

Sign-off's recorded figures of each release before the fixes (so-11, commit 0641e28) and after
(so-12, commit 9f03082):

======================  ==========================  ==========================  ==========================  ==========================
Figure                  1.1                         1.2                         1.3                         1.4
======================  ==========================  ==========================  ==========================  ==========================
Setup at SS             +18.4 / +19.7 ps            +18.4 / +18.8 ps            +3.6 / +10.4 ps             +19.3 / +23.2 ps
Hold, worst corner      +5.9 / +5.3 ps              +5.5 / +6.0 ps              +2.7 / +6.1 ps              +5.5 / +4.3 ps
Synthesized cells       58,190 / 58,085             58,169 / 58,163             59,343 / 59,408             57,939 / 57,929
Cell area               12,311.3 / 12,370.5 um2     12,311.3 / 12,488.3 um2     12,533.6 / 12,624.3 um2     12,338.4 / 12,270.0 um2
Wire length             735,453 / 729,303 um        735,780 / 736,067 um        742,914 / 742,646 um        698,301 / 701,442 um
Power at the workload   110.3 / 110.7 mW            110.3 / 111.9 mW            123.8 / 125.3 mW            111.2 / 110.6 mW
======================  ==========================  ==========================  ==========================  ==========================

The synthesized cell counts differ by under 0.2% in each release. 1.2, laid out with 1.1's
settings, takes 1.2 mW more than 1.1 and has 1,027 more hold cells (3,555 against 2,528).

1.2's metal-only ECO rewired spare cells by the net names of 1.1's old netlist, which the new
netlist no longer has, and the completion logic needs new registers. So every release was laid
out again from its own netlist, 1.2 with 1.1's flow and settings, keeping 1.1's outline, pins and
pin order in its frozen table. The ECO stage's scripts stay in ``eco/metal_eco.mk`` and
``flow/eco_*.tcl`` and run at commit 0641e28.
