so-3: release run on layout p40-10 (stopped after a failure)
=============================================================

The closing layout p40-10 was built from an empty build folder at commit 71e501b. The flow gave
the same netlist and layout as p40-10 bit for bit, and ``make handoff`` gave views equal to the
committed ones.

``make signoff SIGNOFF_FLAGS="--record --release"`` stopped at once, since the two flags can't be
combined::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project's own checks ran after it on the same build. All passed but ``views-check``, which
``signoff/pending`` lists (clock-to-output 8.3 to 9.3 ps late in the views). SLVT was 4.79% of
the cells, and the scan shift passed through all twelve chains.

``signoff run --record --only slack,power,placement,routing,size,bench`` then wrote the figures of
this layout into ``runs/signoff.csv`` (commit 16a6a1d)::

    PASS  slack        36 of 36 items passed, 400 s
    PASS  power        4 of 4 items passed, 666 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: power_mw=108.11 setup_slack_ns=0.014213 hold_slack_ns=0.004248 wire_length_um=7.0404e+05

``make signoff SIGNOFF_FLAGS=--release`` passed lock, rebuilt (7 of 7 views equal), size,
placement, design, structure, grid, bench, coverage, macros, crossings, equiv, rtl, parasitics,
slack, corners, lvs, power, ir, routing and gatesim (frozen and antenna have nothing to judge),
and failed one check::

    FAIL  electrical   12 of 13 items passed, 532 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]

Cause and fix
-------------

The placement puts a buffer behind every input that fans out into gates, and leaves inputs whose
loads are all registers to the hold repair, which buffers them in practice. ``scan_in[1]`` reaches
the SI pin of ``g_lane[14].u_lane.result_q[30]``, its chain's first flop, and in p40-10 its hold
held without a buffer (4.2 ps at SS in sign-off), so the port met a flop directly. In so-2 every
input had a hold buffer by chance.

After routing, the flow now puts a BUFx2 beside each input port whose loads are not all buffers or
inverters, and routes it as an ECO (``flow/route.tcl``). On p40-10 that is one buffer, on
``scan_in[1]``. The result, p40-13, differs from p40-10 by that buffer alone. Its flow figures are
those of p40-10 except hold at SS in the corner session, 15.9 ps (10.6), since the SS hold end was
that scan input.

The release run was stopped 28 minutes in, before mutants, drc, clocks, sdc, constrained,
exceptions, goals, faults, levels and record had reported, to start so-4 on p40-13.
