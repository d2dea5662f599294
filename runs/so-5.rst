so-5: release run of 1.0.1 on layout p40-13
===========================================

``make signoff SIGNOFF_FLAGS=--release`` ran at commit d378b39 in a fresh clone with ``build/``
linked to an empty folder, in 87 minutes. It synthesised the RTL and ran the flow to GDS: the final
DEF, the GDS and the netlist equal so-4's bit for bit. It wrote the hand-off views, with the timing
views now the router's models plus their boundary terms, ran ``signoff`` with the release bars and
then the project's own checks, all of which passed (sign-off's summary, the lock line shortened)::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no locked limits beside the clone, so nothing was compared)
    PASS  rebuilt      7 of 7 items passed, 38 s
    PASS  slack        36 of 36 items passed, 440 s
    PASS  ir           2 of 2 items passed, 1586 s
    PASS  clocks       16 of 16 items passed, 3360 s
    PASS  faults       5 of 5 items passed, 185 s
    PASS  record       18 of 18 items passed, 0 s
    figures: power_mw=108.11 setup_slack_ns=0.014213 hold_slack_ns=0.005495 wire_length_um=7.0405e+05
    SIGNOFF PASS acb: 30 passed; not applicable: lock, frozen, antenna, levels

The figures equal so-4's. The lock check had nothing to compare, because the clone sat in a
folder beside which the locked limits do not lie; ``signoff run --only lock`` on a clone of the
same commit beside them passed (``PASS lock 2 of 2 items passed``). That is the one difference
from so-4's verdict, which counted the lock among its 31.

Own checks
----------

Floorplan (22 items), slices (6,400 registers at 0.00 um), the four-state reset on the RTL and the
final netlist, the timing views, the L at a small top (30 cells, 20 in the notch, 2,714 pins on
the L's edges), SLVT at 4.79% and the scan shift through all twelve chains passed. The views check
read, at the specified boundary and with 12 fF on every output (median / largest gap, ps)::

    corner  pass     setup          hold           output late    output early   latency
    SS      4 fF     +0.00 / +0.00  +0.00 / +0.00  +0.00 / -0.00  +0.00 / +0.00  within 0.00
    SS      12 fF    +0.00 / +0.48  +0.00 / +0.00  -0.01 / -0.88  +0.00 / -0.73  within 0.00
    TT      4 fF     +0.00 / +0.00  +0.00 / +0.00  +0.00 / +0.00  +0.00 / -0.00  within 0.00
    TT      12 fF    +0.00 / +0.17  +0.00 / +0.00  +0.02 / -0.77  +0.02 / -0.68  within 0.00
    FF      4 fF     +0.00 / -0.00  +0.00 / +0.00  +0.00 / +0.00  +0.00 / +0.00  within 0.00
    FF      12 fF    +0.00 / +0.09  +0.00 / +0.00  +0.00 / -0.68  +0.01 / -0.60  within 0.00
    check-views: pass (each of the six)

and both planted faults failed it::

    MISS output_max drain_data[7] rise: view 297.74 ps, layout 272.72 ps, off by +25.02 ps
    MISS setup psum_data[269] rise: view 710.74 ps, layout 685.88 ps, off by +24.86 ps
    views-check-fails: both faults fail as they should

``runs/release-1.0.1.rst`` has what changed in the views and why.
