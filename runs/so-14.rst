so-14: release run of releases 1.1 to 1.4, 1.2 on 1.1's layout
================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 282f357 beside the locked
limits, with ``build/`` linked to an empty folder, from 23:48 to 02:17 (149 minutes) on the same
commit throughout. CI of 282f357 (``.ci/run`` on another fresh clone with an empty home folder)
passed in 8.4 minutes while the run's flows shared the machine. The records of the run are in
later commits, which change only ``README.rst``, ``doc/integration.rst``, ``handoff/README.rst``
and files under ``runs/``. Of those the run read only ``runs/signoff.csv``, which then held so-12's
figures for 1.1, 1.3 and 1.4 and e3's for 1.2; the record check found the layouts within its 2% of
them. After the run, partial sign-off runs with ``--record`` (size, placement, routing, slack,
exceptions and power, each passing) on the run's build wrote the figures of p40-34, g10 and r3
into it: power 110.291, 124.552 and 110.150 mW, setup slack +19.8, +10.7 and +23.4 ps.

The run synthesized and laid out the four releases, 1.1 and the grade side by side, then 1.2 (1.1's
netlist and flow, with the 38 gates of ``eco/eco1_gates.tcl`` added at the end of routing) beside
the derivative. Every netlist equals so-13's, and every final DEF equals the one that the committed
views come from:

=======  =========================  =====================  =====================
Release  Layout                     Netlist (sha256)       Final DEF (sha256)
=======  =========================  =====================  =====================
1.1      p40-34                     ``28586aa276e30af0``   ``33cf18fadedb1095``
1.2      e3 (p40-34 and 38 gates)   ``28586aa276e30af0``   ``47ce39233231bacb``
1.3      g10                        ``f776edba3fc80e40``   ``86de62a3477b996a``
1.4      r3                         ``2aef2dbbd70826e5``   ``70ecd13e285c1c08``
=======  =========================  =====================  =====================

1.2's row gives the netlist that its flow lays out; the run also synthesized 1.2's RTL
(``633f20447233864d``, as in so-13) for its own checks, and the equivalence check proved the final
netlist of e3 equal to 1.2's RTL (``make eco-equiv``). p40-34, g10 and r3 are so-13's layouts, and e3 is the
layout of the development build recorded in ``runs/drivers-and-power.rst``.

It then wrote the four sets of hand-off views, each equal to its committed copies, ran ``signoff``
on 1.1 and on the grade side by side with four threads each, and then on 1.2 and on the derivative
side by side beside the project's own checks of all four.

Sign-off's verdicts::

    SIGNOFF PASS acb: 31 passed; not applicable: frozen, antenna, levels
        PASS  goals    3 of 3   power_mw 110.29 (at most 110.32)
    SIGNOFF PASS acb_eco1: 32 passed; not applicable: antenna, levels
        PASS  frozen   3 of 3   pins, pin order and outline: 0 changes
        PASS  goals    3 of 3   power_mw 110.29 (at most 110.32)
        PASS  faults   6 of 6
    SIGNOFF PASS acb_1650: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS acb_r64: 31 passed; not applicable: frozen, antenna, levels

``signoff/pending`` was empty and the lock check passed in each. Every own check of the four
releases passed, and ``make signoff`` exited 0. Among the own checks: ``outputs-check`` on all four
final DEFs (each of the 1,345 outputs, 1,344 in the derivative, has a driver of its own), the
equivalence of the final netlists of 1.2, 1.3 and 1.4 with their RTL (1.1's is sign-off's), the
mutants of the fixes (30 of 30), of 1.2 (23 of 23) and of the derivative (33 of 33), and the views
checks. In those the views agree with the layouts within 0.01 ps at the specified boundary; with 12
fF on every output within 1.59 ps (1.1 and 1.2), 1.37 ps (1.3) and 1.23 ps (1.4); and with a
``BUFx2_ASAP7_75t_L`` or a ``BUFx12_ASAP7_75t_L`` on every input and clock pin within 0.46 ps (1.1
and 1.2), 1.39 ps (1.3, the hold figure of ``csr_rst_n`` at SS behind a ``BUFx12``) and 0.33 ps
(1.4). The largest gaps were read again from the run's figure files after the run, with
``flow/check_views.py`` on each pass.

Figures of the four layouts (sign-off; energy per psum over the workload's 139,400 psums):

=====================================  ===========  ===========  ===========  ===========
Figure                                 1.1 p40-34   1.2 e3       1.3 g10      1.4 r3
=====================================  ===========  ===========  ===========  ===========
Setup at SS                            +19.8 ps     +19.8 ps     +10.7 ps     +23.4 ps
Hold at FF                             +5.5 ps      +5.5 ps      +6.1 ps      +4.5 ps
Power at the workload                  110.29 mW    110.29 mW    124.55 mW    110.15 mW
Energy per psum                        1.84 pJ      1.84 pJ      1.89 pJ      1.83 pJ
Placed cells (hold cells)              68,690       68,728       70,922       68,006
                                       (2,528)      (2,528)      (3,044)      (1,802)
SLVT share                             4.83%        4.83%        11.56%       6.17%
Clock-pin slew at TT                   42.0 ps      42.0 ps      36.1 ps      35.2 ps
Static drop VDD / VSS                  1.81 / 1.45  1.81 / 1.45  1.66 / 1.46  1.39 / 1.54
=====================================  ===========  ===========  ===========  ===========

1.1, 1.3 and 1.4 give so-13's figures again. 1.2 on e3 gives 1.1's figures but for its 38 gates
(68,728 cells, hold at FF +5.48 ps against +5.50), where e2 in so-13 drew 111.58 mW with 3,555
hold cells. The derivative's one surviving drawn mutant is the same inverted index bit as in
so-11 to so-13.
