so-8: first whole sign-off of revision 1.2 (passed)
===================================================

``signoff run signoff/acb_eco1.toml -j 8 --record`` ran on the build of p40-32 with the ECO layout
of commit 816cec4 beside it, from 14:00 to 14:58, and wrote 1.2's rows of ``runs/signoff.csv``.
The testbench patch was the one of that commit, before the saturate run gained its reads while
saturating and its second walks (commits 52a2fdb and db4b7c0); the release run so-9 ran the final
one.

Sign-off's summary, shortened::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 21 s
    PASS  frozen       5 of 5 items passed, 582 s
    PASS  electrical   13 of 13 items passed, 612 s
    PASS  slack        36 of 36 items passed, 626 s
    PASS  equiv        6 of 6 items passed, 674 s
    PASS  rtl          6 of 6 items passed, 925 s
    PASS  gatesim      24 of 24 items passed, 1564 s
    PASS  clocks       16 of 16 items passed, 3206 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       5 of 5 items passed, 231 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acb_eco1: 31 passed; not applicable: antenna, levels, record

The frozen check read 0 cells added, removed, moved or resized and 26 nets rerouted, the patch's
own count, and passed with no ``except`` entry.

==========================================  ==========================================
Figure                                      so-8 (1.2)
==========================================  ==========================================
Setup at SS                                 +18.4 ps, the same lane path as 1.1's
Hold at SS / TT / FF                        +15.0 / +10.8 / +5.5 ps
Clock-pin slew at TT                        48.8 ps at ``u_csr.core_csr_rst_n``
Port-register spread SS / TT / FF           13.5 / 10.3 / 9.9 ps on ``clk``
Static IR drop, VDD / VSS                   1.34% / 1.24%
Power at the workload (TT)                  110.3 mW
Wire length                                 735,780 um (1.1: 735,453)
==========================================  ==========================================

The paths through the new gates have slack to spare in sign-off: none is among the worst at any
corner. The hold at FF that fell from 5.9 to 5.5 ps and the clock-pin slew that rose from 47.3 to
48.8 ps are both at ``u_csr.core_csr_rst_n``, whose clock leaf runs beside the new wires.

Before this run, the first trial of the ECO stage took the incrementer's carry into bit 15 and
missed setup at the clock gates by 46.0 ps (BEAT_ERRORS) and 9.1 ps (START_ERRORS) in the flow's
extracted timing at SS; it was never signed off. The patch now takes the carry into bit 14
(*Silkworm-ACB revision 1.2: metal-only functional ECO*, "The gates that 1.1 already has").
