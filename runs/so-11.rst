so-11: release run of 1.4, with 1.1, 1.2 and 1.3
================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 0641e28 beside the locked
limits, with ``build/`` linked to an empty folder, from 03:41 to 07:02 on the same commit
throughout. CI of 0641e28 (``.ci/run`` on another fresh clone with an empty home folder) passed in
12.5 minutes while the run's first stages shared the machine. The records of the run are in later
commits, which change only ``README.rst`` and files under ``runs/`` other than
``runs/signoff.csv``; the run read none of them.

The run synthesized the RTL of 1.1 (netlist ``0c54e03e...``) and of the grade (``527a85bf...``)
and ran both flows to GDS side by side (final DEFs ``64cbe53f...`` and ``52f11941...``), then ran
1.2's synthesis (``8e4b7796...``) and ECO stage on 1.1's final database (``00150df1...``) beside
the derivative's synthesis (``86f674dc...``) and flow (``cb13d38d...``, r1's), all bit for bit as
before. It wrote the four sets of hand-off views, each equal to its committed copies, ran
``signoff`` on 1.1 and on the grade side by side with four threads each, and then on 1.2 and on
the derivative side by side beside the project's own checks of all four.

Sign-off's summaries, shortened::

    signoff 1.6d: acb_r64 (block, asap7)
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 24 s
    PASS  slack        36 of 36 items passed, 1818 s
    PASS  mutants      2 of 2 items passed, 4597 s
    PASS  clocks       16 of 16 items passed, 4989 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 295 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acb_r64: 31 passed; not applicable: frozen, antenna, levels

    signoff 1.6d: acb_1650 (block, asap7)
    PASS  lock         3 of 3 items passed, 3 s
    PASS  rebuilt      7 of 7 items passed, 19 s
    PASS  frozen       3 of 3 items passed, 317 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 370 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS acb_1650: 32 passed; not applicable: antenna, levels

    signoff 1.6d: acb (block, asap7)
    PASS  lock         3 of 3 items passed, 4 s
    PASS  rebuilt      7 of 7 items passed, 18 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 296 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acb: 31 passed; not applicable: frozen, antenna, levels

    signoff 1.6d: acb_eco1 (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 26 s
    PASS  frozen       5 of 5 items passed, 684 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 302 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acb_eco1: 32 passed; not applicable: antenna, levels

``make signoff`` exited 0 after 201 minutes (at 07:02): every sign-off passed and every own check
passed.

The derivative's figures: setup +19.3 ps at SS, hold +17.1 / +10.9 / +5.5 ps at SS / TT / FF in
both modes, port-register spread 12.4 / 11.2 / 11.6 ps (limit 33.3), clock-pin slew 31.2 ps at
TT, drop 1.70% on VDD and 1.61% on VSS, 111.2 mW at the workload (limit 114), 68,984 cells after
routing, 698,301 um of wire, die 34,685.2 um2 (limit 35,100). The other three releases' figures
equal so-10's.

The project's own checks of the four releases ran two at a time beside the last two sign-offs
(``make -k``): every one passed (exit 0). Among them: the route gates,
floorplan and slice checks of 1.1, the grade and the derivative (the derivative's with its box
limit, 34,685.2 of 35,100 um2), reset (``xcheck``, ``xcheck-netlist``) and scan shift of all four,
views and outline checks of all four with their planted faults failing, the equivalence proofs
(1.1, the grade in two steps, 1.2 and the derivative, each ``EQUIVALENT``), the SLVT shares
(6.20%, 11.72%, 7.08%), 1.2's masks and mutants (23 of 23) and the derivative's mutants of its
changed lines (33 of 33).

Timing of the run: flows of 1.1 and the grade 13 minutes (to 03:54), 1.2's ECO stage and the derivative's flow
5 (to 03:59), the four sets of views 11 (to 04:10), the sign-offs of 1.1 and the grade about 75 (to 05:25), those of 1.2 and
the derivative with the own checks about 100 (to 07:02); 201 minutes in all.
