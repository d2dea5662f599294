so-7: release run of 1.1 on layout p40-32 (passed)
==================================================

``make signoff SIGNOFF_FLAGS=--release`` ran at commit aa42bf3 in a fresh clone beside the locked
limits, with ``build/`` linked to an empty folder, from 11:31 to 12:34 for sign-off, the project's
own checks after it. It synthesised the RTL (the netlist is 1.0's bit for bit, ``0c54e03e...``),
ran the flow to GDS (the final DEF, ``64cbe53f...``, equals that of p40-32 built before it), wrote
the hand-off views (equal to the committed ones) and ran ``signoff`` with the release bars. The
figures had been recorded first by ``signoff run --only placement,routing,power,slack --record``
on the build of p40-32.

Sign-off's summary, shortened::

    PASS  lock         3 of 3 items passed, 3 s
    PASS  rebuilt      7 of 7 items passed, 14 s
    PASS  electrical   13 of 13 items passed, 350 s
    PASS  slack        36 of 36 items passed, 364 s
    PASS  power        4 of 4 items passed, 1034 s
    PASS  routing      6 of 6 items passed, 1126 s
    PASS  gatesim      22 of 22 items passed, 1193 s
    PASS  ir           2 of 2 items passed, 1395 s
    PASS  drc          3 of 3 items passed, 1574 s
    PASS  clocks       16 of 16 items passed, 2795 s
    PASS  faults       5 of 5 items passed, 112 s
    PASS  record       18 of 18 items passed, 0 s
    figures: cell_area_um2=12311 wire_length_um=7.3545e+05 power_mw=110.32 setup_slack_ns=0.01837 hold_slack_ns=0.005943
    SIGNOFF PASS acb: 31 passed; not applicable: frozen, antenna, levels

From the run's report:

========================================  ===========================================
Figure                                    so-7
========================================  ===========================================
Setup at SS                               +18.4 ps
Hold at SS / TT / FF                      +14.7 / +12.0 / +5.9 ps
Clock-pin slew at TT                      47.3 ps at ``u_csr.core_csr_rst_n``, 0 of
                                          20,896 pins over 60 ps
Port-register spread SS / TT / FF         13.5 / 10.3 / 9.9 ps on ``clk``, 2.5 / 1.9 /
                                          1.8 ps on ``csr_clk``
Static IR drop, VDD / VSS                 1.34% (9.4 mV) / 1.24% (8.7 mV)
Power at the workload (TT)                110.3 mW
Placed cells, cell area, wire length      68,085, 12,311.3 um2, 735,453 um
Router violations, DRC, LVS               0, clean, clean
========================================  ===========================================

The clock-pin slew that failed so-6 (63.0 ps) reads 47.3 ps; the flow's own reading at TT on
p40-32 was 48.7 ps.

Own checks
----------

Run after sign-off on the release build, all passed: floorplan (22 items), slices (6,400 registers
at 0.00 um), the four-state reset on the RTL and on the final netlist (238 cycles, no unknown), the
timing views at SS, TT and FF, each with 4 fF and 12 fF on the outputs and with ``BUFx2`` and
``BUFx12`` drivers (12 passes; both planted faults failed the check), the L at a small top (30
cells, 20 in the notch; both planted faults failed it), SLVT at 6.20% and the scan shift through
all twelve chains (2,296 cycles, no failure). ``make signoff`` ended with exit 0.
