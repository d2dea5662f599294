so-4: release run on layout p40-13
==================================

``make signoff SIGNOFF_FLAGS=--release`` ran at commit e1f0baa from an empty build folder. It
synthesised the RTL, ran the flow to GDS (the layout equals p40-13 bit for bit), wrote the hand-off
views, ran ``signoff`` with the release bars and then the project's own checks. It compared its
figures with those that the record run of so-3 wrote for p40-10, and all lay within 2%. Sign-off
can't record in a release run, so ``signoff run --record --only slack,power,placement,routing,
size,bench`` on the same build then renewed ``runs/signoff.csv`` with this layout's figures (hold
5.5 ps, 704,045 um of wire)::

    PASS  rebuilt      7 of 7 items passed, 20 s
    PASS  electrical   13 of 13 items passed, 590 s
    PASS  slack        36 of 36 items passed, 597 s
    PASS  ir           2 of 2 items passed, 1696 s
    PASS  clocks       16 of 16 items passed, 3572 s
    PASS  faults       5 of 5 items passed, 129 s
    PASS  record       18 of 18 items passed, 0 s
    figures: power_mw=108.11 setup_slack_ns=0.014213 hold_slack_ns=0.005495 wire_length_um=7.0405e+05
    SIGNOFF PASS acb: 31 passed; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - so-2 (p40-6)
     - so-4 (p40-13)
   * - Port-register spread, SS / TT / FF
     - 39.7 / 35.1 / under 33.3 ps
     - 18.8 / 13.4 / 11.0 ps
   * - Setup, SS
     - +5.8 ps
     - +14.2 ps
   * - Hold, SS / TT / FF
     - 14.6 / 9.6 / 3.7 ps
     - 18.6 / 11.4 / 5.5 ps
   * - Static drop, VDD and VSS
     - 1.38%, 1.37%
     - 1.57%, 1.39%
   * - Power at TT
     - 108.3 mW
     - 108.1 mW
   * - Checks failed
     - clocks
     - none

The worst register-to-register hold end is 5.9 ps at FF, and the 5.5 ps end is a psum input. The
static drop rose by 0.2 points on VDD with the same grid; its worst cell is now a clock buffer,
``clkbuf_leaf_3__022250_`` at (29.8, 12.2), which carries more current at the changed activity.
Every planted fault failed its check (the moved slice register, the long scan chain, the SLVT
share, the moved notch and the late bank write). The DRC deck ran on 78 of the die's 390
windows, and the 89,983 markers in the 13 rules that stock blocks break too were not judged.

Own checks
----------

The own checks passed after sign-off, but for ``views-check``, which ``signoff/pending`` lists:
floorplan (22 items), slices (6,400 registers at 0.00 um), the four-state reset on the RTL and the
final netlist, the L at a small top (30 cells, 20 in the notch, 2,714 pins on the L's edges),
SLVT at 4.79% of the cells, and the scan shift through all twelve chains. The views check read::

    setup          2570    +2.57       +57.99  psum_data[269] rise
    output_max     2580    +9.29        +9.85  drain_data[295] fall
    output_min     2580    +8.03        +8.41  drain_data[281] fall
    check-views: FAIL, 9066 misses
