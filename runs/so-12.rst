so-12: release run of the control fixes, releases 1.1 to 1.4
=============================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 9f03082 beside the locked
limits, with ``build/`` linked to an empty folder, from 14:44 to 16:57 on the same commit
throughout. CI of 9f03082 (``.ci/run`` on another fresh clone with an empty home folder) passed in
7.7 minutes while the run's flows shared the machine. The records of the run are in later commits,
which change only ``README.rst``, ``doc/integration.rst`` and files under ``runs/`` other than
``runs/signoff.csv``; the run read none of them.

The run synthesized and laid out the four releases with the control fixes, 1.1 and the grade side
by side, then 1.2 (from its own netlist, with 1.1's settings) beside the derivative. Every netlist
and final DEF equals the one that the committed views and recorded figures were taken from:

=======  ==========  =====================  =====================
Release  Layout      Netlist (sha256)       Final DEF (sha256)
=======  ==========  =====================  =====================
1.1      p40-33      ``28586aa276e30af0``   ``a6f34d96fb49e330``
1.2      e1          ``633f20447233864d``   ``4e3cbde245f592d6``
1.3      g9          ``f776edba3fc80e40``   ``5f251500d0619220``
1.4      r2          ``2aef2dbbd70826e5``   ``2b8c3cb6d17c295a``
=======  ==========  =====================  =====================

It then wrote the four sets of hand-off views, each equal to its committed copies, ran ``signoff``
on 1.1 and on the grade side by side with four threads each, and then on 1.2 and on the derivative
side by side beside the project's own checks of all four.

Sign-off's summaries, shortened::

    signoff 1.6d: acb (block, asap7)
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 8 s
    PASS  slack        36 of 36 items passed, 565 s
    PASS  clocks       16 of 16 items passed, 2096 s
    PASS  mutants      2 of 2 items passed, 2122 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       7 of 7 items passed, 155 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acb: 31 passed; not applicable: frozen, antenna, levels
    
    signoff 1.6d: acb_1650 (block, asap7)
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 9 s
    PASS  frozen       3 of 3 items passed, 226 s
    PASS  slack        36 of 36 items passed, 1038 s
    PASS  mutants      2 of 2 items passed, 1967 s
    PASS  clocks       16 of 16 items passed, 2665 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 161 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS acb_1650: 32 passed; not applicable: antenna, levels
    
    signoff 1.6d: acb_eco1 (block, asap7)
    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 9 s
    PASS  frozen       3 of 3 items passed, 197 s
    PASS  slack        36 of 36 items passed, 758 s
    PASS  clocks       16 of 16 items passed, 2074 s
    PASS  mutants      2 of 2 items passed, 2132 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 172 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acb_eco1: 32 passed; not applicable: antenna, levels
    
    signoff 1.6d: acb_r64 (block, asap7)
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 10 s
    PASS  slack        36 of 36 items passed, 703 s
    PASS  clocks       16 of 16 items passed, 2083 s
    PASS  mutants      2 of 2 items passed, 2193 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 181 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acb_r64: 31 passed; not applicable: frozen, antenna, levels

Figures of the four releases (setup and hold in both modes, the worst of SS, TT and FF for hold):

=====================================  ===============  ===============  ===============  ===============
Figure                                 1.1              1.2              1.3              1.4
=====================================  ===============  ===============  ===============  ===============
Setup at SS                            +19.7 ps         +18.8 ps         +10.4 ps         +23.2 ps
Hold at SS / TT / FF                   +16.7 / +12.7 /  +19.0 / +13.3 /  +11.9 / +10.2 /  +7.2 / +9.6 /
                                       +5.3 ps          +6.0 ps          +6.1 ps          +4.3 ps
Port registers on ``clk``, SS          22.9 ps          17.7 ps          12.7 ps          15.9 ps
Clock-pin slew at TT                   42.0 ps          38.9 ps          36.1 ps          35.2 ps
Static drop, VDD / VSS                 1.82% / 1.45%    1.50% / 1.34%    1.66% / 1.47%    1.39% / 1.55%
Power at the workload                  110.7 mW         111.9 mW         125.3 mW         110.6 mW
Placed cells after routing             68,680           70,101           70,915           67,999
Mutants drawn by sign-off              30 of 30         30 of 30         30 of 30         29 of 30
=====================================  ===============  ===============  ===============  ===============

The derivative's surviving mutant is the one of so-11: bit 5 of the index of
``base[ROW_W*group +: ROW_W]`` inverted, which the two-state simulator truncates away.

The project's own checks of the four releases ran two at a time beside the last two sign-offs
(``make -k``). All passed but one: route gates, floorplan and slice checks (all 6,400 scripted
registers of each release at 0.00 um), reset (``xcheck``, ``xcheck-netlist``) and scan shift of
all four, the equivalence proofs (each ``EQUIVALENT``), the SLVT shares (7.57%, 5.42%, 16.16%,
8.31%), the outline tests, 1.2's mutants (23 of 23), the derivative's (33 of 33) and those of the
control fixes (``fix-mutants``, 30 of 30), and the views checks of 1.1, 1.2 and 1.3 with their
planted faults failing.

The derivative's views check failed its pass with 12 fF on every output, so ``make signoff``
exited 1 (``make: *** [Makefile:127: signoff] Error 1``)::

    MISS setup axil_arvalid rise: view 1431.09 ps, layout 1423.65 ps, off by +7.43 ps
    MISS setup axil_rready fall: view 1438.88 ps, layout 1431.77 ps, off by +7.11 ps
    MISS setup axil_arvalid fall: view 1441.69 ps, layout 1436.69 ps, off by +5.00 ps
    MISS setup axil_rready rise: view 1460.73 ps, layout 1456.01 ps, off by +4.73 ps
    check-views: FAIL, 4 misses                                      (SS; TT: 2 misses, up to 3.99 ps)

Timing the layout in the small top shows the cause. In r2 the ``axil_rvalid`` port is driven by an
``INVx1`` (``_060999_``) whose output also feeds the ``AOI211`` in front of ``axil_arready``'s
register. With 12 fF on the port that net's slew is 219 ps at SS (rise), and the timer propagates
the worst slew of a gate's inputs to its output, so the ``AOI211``'s output slew is 60.3 ps
instead of 41.9 ps and the hold buffer after it takes 70.1 ps instead of 63.0 ps on the path from
``axil_arvalid`` (slack 1,423.65 ps against 1,431.09 with 4 fF). A Liberty view of the block has no
way to couple an output's load into an input's setup arc, so the view stays at 1,431.09 ps. At the
specified boundary (4 fF, ``BUFx4`` drivers) the views agree within 0.00 ps, and with ``BUFx2`` or
``BUFx12`` drivers within the 3 ps tolerance. The check stays in as a listed miss; the derivative's
next layout should put a buffer on that port.

Timing of the run: flows of 1.1 and the grade 9 minutes (to 14:53), those of 1.2 and the derivative
7 (to 15:00), the four sets of views 3 (to 15:03), the sign-offs of 1.1 and the grade about 50 (to
15:53), those of 1.2 and the derivative about 41 (to 16:34), and the own checks to 16:57; 133 minutes
in all.
