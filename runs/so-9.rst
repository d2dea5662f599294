so-9: release run of 1.2, with 1.1 (passed)
===========================================

``make signoff SIGNOFF_FLAGS=--release`` ran at commit ff98795 in a fresh clone beside the locked
limits, with ``build/`` linked to an empty folder, from 15:00. It synthesised the RTL of 1.1 (the
netlist is 1.0's bit for bit, ``0c54e03e...``), ran the flow to GDS (final DEF ``64cbe53f...``,
p40-32's), synthesised the patched RTL of 1.2 (``8e4b7796...``), ran the ECO stage on 1.1's final
database (final DEF ``00150df1...``, e1-2's), wrote both sets of hand-off views (equal to the
committed ones) and ran ``signoff`` on 1.1 until 16:33 and on 1.2 until 17:32, with the release
bars, then the project's own checks of both.

Sign-off's summaries, shortened::

    signoff 1.6d: acb (block, asap7)
    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      7 of 7 items passed, 20 s
    PASS  slack        36 of 36 items passed, 562 s
    PASS  clocks       16 of 16 items passed
    PASS  faults       5 of 5 items passed, 291 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acb: 31 passed; not applicable: frozen, antenna, levels

    signoff 1.6d: acb_eco1 (block, asap7)
    PASS  lock         2 of 2 items passed, 2 s
    PASS  rebuilt      7 of 7 items passed, 21 s
    PASS  slack        36 of 36 items passed, 474 s
    PASS  frozen       5 of 5 items passed, 519 s
    PASS  equiv        6 of 6 items passed, 655 s
    PASS  rtl          6 of 6 items passed, 798 s
    PASS  bench        16 of 16 items passed, 1378 s
    PASS  gatesim      24 of 24 items passed, 1616 s
    PASS  clocks       16 of 16 items passed, 3195 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 318 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acb_eco1: 32 passed; not applicable: antenna, levels

From the runs' reports:

==========================================  ======================  ======================
Figure                                      1.1 (``acb``)           1.2 (``acb_eco1``)
==========================================  ======================  ======================
Setup at SS                                 +18.4 ps                +18.4 ps
Hold at SS / TT / FF                        +14.7 / +12.0 / +5.9    +15.0 / +10.8 / +5.5
Clock-pin slew at TT                        47.3 ps                 48.8 ps
Port-register spread SS / TT / FF           13.5 / 10.3 / 9.9 ps    13.5 / 10.3 / 9.9 ps
Static IR drop, VDD / VSS                   1.34% / 1.24%           1.34% / 1.24%
Power at the workload (TT)                  110.3 mW                110.3 mW
Wire length                                 735,453 um              735,780 um
Cells added, removed, moved, resized                                0, 0, 0, 0
Nets rerouted                                                       26 (at most 26)
Router violations, DRC, LVS                 0, clean, clean         0, clean, clean
==========================================  ======================  ======================

Both runs give the same figures as the runs they were recorded from (so-7 for 1.1, so-8 for 1.2).
Among 1.2's planted faults, counters that still wrap failed the ``csr`` run (``read of 014
returned 00000000, expected 0000ffff``) and the late bank write the ``formats`` run.

Own checks
----------

1.1's own checks passed as in so-7: floorplan 22 of 22, slices 0.00 um, four-state reset on the
RTL and the netlist, ``views-check`` 12 of 12 with both faults failing, outline test with both
faults failing, SLVT 6.20% and scan shift through 12 chains.

1.2's (``make eco-checks``): the patched bench 12 of 12 runs, ``eco-mutants`` 23 of 23 caught, the
equivalence proof of the ECO netlist against the patched RTL (``EQUIVALENT``), the four-state reset
on the patched RTL and the ECO netlist, scan shift through 12 chains of the ECO netlist,
``views-check`` 12 of 12 on 1.2's views with both faults failing, SLVT 6.20%, slices 0.00 um,
``eco-masks`` (12 of 43 layers, M2 to M7 and V1 to V6, no base layer) and its fault, which failed
on the base layers. The outline test stopped::

    FileNotFoundError: [Errno 2] No such file or directory: 'build/eco1/pnr/outline.txt'
    make[1]: *** [eco/eco.mk:137: eco-outline-test] Error 2

The test took the outline from beside the ECO database, where the ECO writes none. Commit c278c3e
gives it 1.1's floorplan outline, which the ECO keeps, and ``make eco-outline-test`` then passed on
this build, with both planted faults failing. ``make signoff`` exited 2 for that one check alone.
