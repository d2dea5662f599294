so-10: release run of 1.3, with 1.1 and 1.2
============================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone beside the locked limits, with
``build/`` linked to an empty folder, from 21:52. It started at commit e6f36cd and was
fast-forwarded twice while it ran, to 9ee4224 at 22:36 and to 4ba6ea7 at 23:07, the commit that
CI passed. Against e6f36cd, 9ee4224 adds only the grade's 17 rows of ``runs/signoff.csv`` (from a
``--record`` run on the same layout, g8), which sign-off's ``record`` check reads at the end of the
grade's sign-off (it ended 23:34); 4ba6ea7 changes only the rule of ``make grade-equiv``, an own
check that ran after 23:26. Every file that the builds, the views and the other checks read is the
same in all three commits, so the run is the run of 4ba6ea7; it was not repeated from the start
at that commit.

The run synthesized the RTL of 1.1 (netlist ``0c54e03e...``, 1.0's bit for bit) and of the grade
(``527a85bf...``) and ran both flows to GDS side by side (final DEFs ``64cbe53f...``, p40-32's,
and ``52f11941...``, g8's), synthesized 1.2's patched RTL (``8e4b7796...``) and ran the ECO stage on
1.1's final database (``00150df1...``, e1-2's), and wrote the three sets of hand-off views, each
equal to its committed copies. It then ran ``signoff`` on 1.1 and on the grade side by side with
four threads each, and on 1.2 beside the project's own checks of all three.

Sign-off's summaries, shortened::

    signoff 1.6d: acb_1650 (block, asap7)
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  frozen       3 of 3 items passed
    PASS  slack        36 of 36 items passed, 1345 s
    PASS  clocks       16 of 16 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       6 of 6 items passed, 320 s
    PASS  record       19 of 19 items passed
    SIGNOFF PASS acb_1650: 32 passed; not applicable: antenna, levels

    signoff 1.6d: acb (block, asap7)
    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      7 of 7 items passed
    PASS  faults       5 of 5 items passed, 292 s
    PASS  record       18 of 18 items passed
    SIGNOFF PASS acb: 31 passed; not applicable: frozen, antenna, levels

    signoff 1.6d: acb_eco1 (block, asap7)
    PASS  lock         2 of 2 items passed, 3 s
    PASS  rebuilt      7 of 7 items passed, 14 s
    PASS  frozen       5 of 5 items passed, 378 s
    PASS  goals        7 of 7 items passed
    PASS  faults       6 of 6 items passed, 256 s
    PASS  record       18 of 18 items passed
    SIGNOFF PASS acb_eco1: 32 passed; not applicable: antenna, levels

``make signoff`` exited 0 after 174 minutes (at 00:46): every sign-off passed and every own check
passed.

The grade's figures: setup +3.6 ps at SS, hold +16.0 / +13.6 / +6.2 ps at SS / TT / FF in the
functional mode and +2.7 ps at FF in the shift mode, port-register spread 21.7 / 18.7 / 17.6 ps
(limit 30.3), clock-pin slew 53.7 ps at TT, drop 1.47% on VDD and 1.53% on VSS, 123.8 mW at the
workload, 70,724 cells after routing, 742,914 um of wire. 1.1's figures equal so-9's.

The project's own checks of the three releases ran after 1.1's and the grade's sign-offs, two at a
time beside 1.2's, and every one passed (``make -k``, exit 0): 1.1's route gate, floorplan and
slice checks, reset (``xcheck``, ``xcheck-netlist``), scan shift, views and outline checks with
their planted faults and SLVT share (6.20%); the grade's bench (12 runs of 1.2's testbench), its
two-step equivalence proof (the routed netlist against the grade's RTL, the synthesized netlist
against 1.2's RTL), reset, scan shift (12 chains of 1,734 or 1,735 flops), views at 606.061 ps and
outline against 1.1's with their planted faults, SLVT share (11.72%), floorplan (22 items) and
slices (6,400 at 0.00 um); and 1.2's bench, mutants of the changed lines (23 of 23 caught),
equivalence, reset, scan shift, views, outline, slices and masks (12 of 43 layers differ, no base
layer; the planted moved flop fails it).
