so-13: release run of the output buffers and threshold passes, releases 1.1 to 1.4
====================================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 0fe1b48 beside the locked
limits, with ``build/`` linked to an empty folder, from 20:59 to 23:17 (138 minutes) on the same commit
throughout. CI of 0fe1b48 (``.ci/run`` on another fresh clone with an empty home folder) passed in
7.6 minutes while the run's flows shared the machine. The records of the run are in later commits,
which change only ``README.rst``, ``doc/integration.rst``, ``handoff/README.rst`` and files under
``runs/`` other than ``runs/signoff.csv``; the run read none of them. ``runs/signoff.csv`` held the
figures recorded from the layouts of so-12, which the record check compares within 2%: the partial
runs that would have recorded the new layouts' figures were stopped, to start this run in time.

The run synthesized and laid out the four releases, 1.1 and the grade side by side, then 1.2 (from
its own netlist, with 1.1's settings) beside the derivative. Every netlist equals so-12's, and every
final DEF equals the one that the committed views and recorded figures were taken from:

=======  ==========  =====================  =====================
Release  Layout      Netlist (sha256)       Final DEF (sha256)
=======  ==========  =====================  =====================
1.1      p40-34      ``28586aa276e30af0``   ``33cf18fadedb1095``
1.2      e2          ``633f20447233864d``   ``384d047ea521c8b8``
1.3      g10         ``f776edba3fc80e40``   ``86de62a3477b996a``
1.4      r3          ``2aef2dbbd70826e5``   ``70ecd13e285c1c08``
=======  ==========  =====================  =====================

It then wrote the four sets of hand-off views, each equal to its committed copies, ran ``signoff``
on 1.1 and on the grade side by side with four threads each, and then on 1.2 and on the derivative
side by side beside the project's own checks of all four.

Sign-off's verdicts, with the checks that this round concerns::

    SIGNOFF PASS acb: 31 passed; not applicable: frozen, antenna, levels
        PASS  goals    3 of 3   power_mw 110.29 (at most 110.32)
        PASS  faults   8 of 8   output_driver_shared among them
        PASS  record   18 of 18 power_mw 110.29, recorded as 110.71 (within 2.21)
    SIGNOFF PASS acb_1650: 32 passed; not applicable: antenna, levels
    SIGNOFF FAIL acb_eco1 (not signed off): 31 passed; failed: goals; not applicable: antenna, levels
        FAIL  goals    2 of 3   power_mw: 111.58 (at most 110.32) [open: the row of signoff/pending]
    SIGNOFF PASS acb_r64: 31 passed; not applicable: frozen, antenna, levels

``--release`` lets no pending row stand, so 1.2's goal failed it and ``make signoff`` exited 1 on
that alone. Every other check of 1.2 passed. Every own check of the four releases passed (exit 0):
among them ``outputs-check`` on all four final DEFs (every output has a driver of its own) and the
views checks, where with 12 fF on every output the views agree with the layouts within 1.59 ps
(1.1), 1.55 ps (1.2), 1.37 ps (1.3) and 1.23 ps (1.4), and the inputs' figures within 0.01 ps.

Figures of the four layouts (sign-off; energy per psum over the workload's 139,400 psums):

=====================================  ===========  ===========  ===========  ===========
Figure                                 1.1 p40-34   1.2 e2       1.3 g10      1.4 r3
=====================================  ===========  ===========  ===========  ===========
Setup at SS                            +19.8 ps     +19.2 ps     +10.7 ps     +23.4 ps
Hold at FF                             +5.5 ps      +6.1 ps      +6.1 ps      +4.5 ps
Power at the workload                  110.29 mW    111.58 mW    124.55 mW    110.15 mW
Energy per psum                        1.84 pJ      1.86 pJ      1.89 pJ      1.83 pJ
Placed cells (hold cells)              68,690       70,108       70,922       68,006
                                       (2,528)      (3,555)      (3,044)      (1,802)
SLVT share                             4.83%        3.81%        11.56%       6.17%
Clock-pin slew at TT                   42.0 ps      38.9 ps      36.1 ps      35.2 ps
Static drop VDD / VSS                  1.81 / 1.45  1.49 / 1.33  1.66 / 1.46  1.39 / 1.54
=====================================  ===========  ===========  ===========  ===========

Against so-12 the grade draws 0.8 mW less (125.30 to 124.55 mW) and the derivative 0.4 mW less
(110.56 to 110.15 mW), from the threshold passes. The derivative's one surviving drawn mutant is
the same inverted index bit as in so-11 and so-12.

1.2 from commit fb4ddf6 is 1.1's layout with 38 gates (e3); it meets the goal on the development
build (``runs/drivers-and-power.rst``) and has had no release run yet.
