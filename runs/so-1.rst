so-1: first whole sign-off
==========================

The first ``make signoff`` ran on the layout of p40-5 (commit e648aa7), in both modes and at every
corner. It ended ``SIGNOFF FAIL`` with 26 checks passed and three failed::

    FAIL  structure    4 of 6 items passed
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_11
            fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input":
                 axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1], axil_wdata[31]
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 7.2777 % (at most 3), 50.9 mV at g_lane[22].u_lane.result_q[26]$_DFF_P_
            fail drop/VSS: 6.8023 % (at most 3), 47.6 mV at g_lane[22].u_lane.result_q[24]$_DFF_P_
    ERROR record       runs/signoff.csv has no row for acb: run once with --record, and commit it

Timing (SS setup +13.0 ps, FF hold +4.9 ps), the layout checks, DRC, LVS, power (108.5 mW),
equivalence, crossings, gate-level simulation, coverage and mutants passed. An earlier try of this
run stopped in its netlist reader, because the bank clock buffers, port buffers, lockup latch and
scan enable tree had cells and nets of one name; the flow now names them apart.

Fixes
-----

The lockup latch and the CSR bits that no register reads (byte offsets and bit 31 of the write
data) were listed under ``[[allow]]`` with their reasons. The drop came from the rails and the M5 to
M7 straps between the bank columns and was fixed in the grid (p40-6). The next run records its
figures with ``--record``.

The project's own checks ran after it: the floorplan and slice checks passed, and the four-state
bench failed to build because it still had 32 lanes. It was set to 40, and ``make signoff`` now runs
every own check even where one fails.
