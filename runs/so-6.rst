so-6: release run of 1.1 on layout p40-23 (failed clocks)
=========================================================

``make signoff SIGNOFF_FLAGS=--release`` ran at commit d96f701 in a fresh clone beside the locked
limits, with ``build/`` linked to an empty folder, from 05:46 to 07:11 for sign-off, the project's
own checks after it. It synthesised the RTL (the netlist is 1.0's bit for bit), ran the flow to
GDS (the final DEF equals that of p40-23 built before it), wrote the hand-off views (equal to the
committed ones) and ran ``signoff`` with the release bars. The figures had been recorded first by
``signoff run --only placement,routing,power,slack --record`` on the build of commit 967ebf7, since
sign-off refuses ``--record`` together with ``--release`` ("CI and releases compare figures with
the record; write it in a run of your own"); a first release attempt with both flags ended with
that message and was stopped.

Sign-off's summary, shortened::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      7 of 7 items passed, 24 s
    PASS  electrical   13 of 13 items passed, 514 s
    PASS  slack        36 of 36 items passed, 526 s
    PASS  routing      6 of 6 items passed, 1231 s
    PASS  gatesim      22 of 22 items passed, 1676 s
    PASS  power        4 of 4 items passed, 1678 s
    PASS  ir           2 of 2 items passed, 1938 s
    PASS  drc          3 of 3 items passed, 2034 s
    FAIL  clocks       14 of 16 items passed, 3446 s
            fail slew/func/TT: 62.979 ps (at most 60), u_drain.g_pair[3].g_lane[1].u_drain_lane.round_up_q$_DFF_P_/CLK; 2 of 20896 pins over
            fail slew/shift/TT: 62.979 ps (at most 60), u_drain.g_pair[3].g_lane[1].u_drain_lane.round_up_q$_DFF_P_/CLK; 2 of 20896 pins over
    PASS  faults       5 of 5 items passed, 179 s
    PASS  record       18 of 18 items passed, 0 s
    figures: cell_area_um2=12311 wire_length_um=7.5287e+05 power_mw=111.51 setup_slack_ns=0.014127 hold_slack_ns=0.004981
    SIGNOFF FAIL acb (not signed off): 30 passed; failed: clocks; not applicable: frozen, antenna, levels

Every other check passed, the lock among them, which ran this time. Port-register spread 14.3 /
10.6 / 9.1 ps at SS / TT / FF (18.8 / 13.4 / 11.0 in so-5), drop 1.41% on VDD and 1.49% on VSS,
111.5 mW at the workload, 0 router violations, DRC and LVS clean.

Failing item
------------

Two clock pins see 63.0 ps of slew at TT, against sign-off's 60 ps for ASAP7 clock pins. Both hang
on ``clknet_leaf_0__022180_``, a leaf net of 11 sinks behind one ``BUFx12`` that spans 54 um in x.
The flow's tree builder works at the slow corner with no clock slew target of its own, and no
earlier layout had come within 15 ps of the limit (so-5: 44.0 ps), so the candidate layouts were
judged with ``--only slack,electrical`` and the clocks check first ran here. The item is listed in
``signoff/pending``. A fix for the next layout: a clock slew target in the flow's constraints, or
splitting leaf nets that span more than about 30 um, then ``signoff run --only clocks`` before the
release run.

Own checks
----------

Run after sign-off on the release build: floorplan (22 items), slices (6,400 registers at
0.00 um) and the four-state reset on the RTL and the final netlist passed. So did the timing views
at SS, TT and FF, each with 4 fF and 12 fF on the outputs and with ``BUFx2`` and ``BUFx12`` drivers
(12 passes; both planted faults failed the check), the L at a small top (30 cells, 20 in the notch;
both planted faults failed it), SLVT at 6.56% and the scan shift through all twelve chains (2,296
cycles, no failure). ``make signoff`` ended with exit 2 because sign-off failed.
