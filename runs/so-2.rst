so-2: whole sign-off on the denser grid
=======================================

``make signoff SIGNOFF_FLAGS=--record`` ran on the layout of p40-6 (commit 92de6d5), in both modes and
at SS, TT and FF, and wrote ``runs/signoff.csv``. It ended ``SIGNOFF FAIL`` with 27 checks passed and
one failed. The two misses were listed in ``signoff/pending`` after the run::

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 23 pin shapes on M9; VSS over its 23 pin shapes on M9
    PASS  slack        36 of 36 items passed
    FAIL  clocks       14 of 16 items passed
            fail port_skew/func/SS/clk: 0.039711 ns (at most 0.033333), u_layer.s1_valid$_SDFF_PP0_/CLK
                 at 0.3211, mean 0.2814; 12 of 2618 port registers over
            fail port_skew/func/TT/clk: 0.035126 ns (at most 0.033333), u_csr.core_csr_rst_n$_DFF_P_/CLK
                 at 0.2407, mean 0.2056; 6 of 2618 port registers over
    figures: bench_lane_rate=1 power_mw=108.3 setup_slack_ns=0.0058 hold_slack_ns=0.0037

.. list-table::
   :header-rows: 1

   * - Figure
     - so-1 (p40-5)
     - so-2 (p40-6)
   * - Static drop, VDD and VSS
     - 7.28%, 6.80%
     - 1.38%, 1.37%
   * - Setup, SS
     - +13.0 ps
     - +5.8 ps
   * - Hold, FF
     - +4.9 ps
     - +3.7 ps
   * - Port-register skew, SS
     - 22.9 ps (p40-5 timing run)
     - 39.7 ps
   * - Power at TT
     - 108.5 mW
     - 108.3 mW
   * - Checks failed
     - structure, ir, record
     - clocks

The sustained same-address workload ran on the routed netlist from three random starts and from all
ones, as on the RTL, and printed the same figures each time (``gatesim/final/run.test=workload.*.log``)::

    FIGURE lane_rate 1.0000
    FIGURE latency_cycles 8
    FIGURE done_latency_cycles 7
    BENCH PASS

The grid fix moved the clock tree. The registers that face ports are the ingress and drain columns,
clocked at about 281 ps, and a few control flops of the layer, CSR and drain units near the south
pins, which now see the clock at up to 321 ps. The tree builder does not balance port registers as
a group, so the next layout run must pull that branch earlier, for example by driving those flops
from a buffer nearer the root after the tree is built.

The project's own checks passed after it: floorplan (22 items), slices (6,400 registers at their
sites), the four-state reset check on the RTL and on the final netlist, SLVT at 5.05% of cells, and
the scan shift through all twelve chains. Not run in this record: ``make handoff`` on this layout.
