p40-27 to p40-30: the port pass on leaf nets, the swap rules, and the setup margins
===================================================================================

Each of these started from p40-24's tree (leaves of at most 35 um) and changed the route or final
stage only, except p40-28 and p40-29, whose change to the hooks file ran every stage again (to the
same tree: the tree-stage DEF equals p40-27's byte for byte).

- **p40-27**: the port-register pass offers a register only leaf nets; the threshold swap needs
  40 ps on the cells that a candidate drives too, takes back the swapped cells beside a path under
  a floor, and leaves alone the flops on the leaf nets of port registers (``runs/p40-24.rst``).
- **p40-28**: p40-27 with the setup repairs on global routes and on extracted wires aiming at 12 ps
  in place of 5.
- **p40-29**: the same at 16 ps.
- **p40-30**: 12 ps on extracted wires only, 5 ps on global routes as before. Threshold swaps also
  need their loads under 150 ps of slew, and go back over 200 ps (p40-27's swaps of port buffers
  had left three flop pins at up to 322.9 ps, over the kit's 320 ps).

Results
-------

Flow figures from ``build/pnr/6_final_*.txt``; sign-off from ``signoff run --only
slack,electrical`` on the same build.

=====================================  ==========  ==========  ==========  ==========  ==========
Figure                                 p40-23      p40-27      p40-28      p40-29      p40-30
=====================================  ==========  ==========  ==========  ==========  ==========
Detailed route                         clean       clean       147 left    clean       clean
Setup at SS, flow (own session)        +11.8 ps    +9.2 ps     --          +14.0 ps    +12.6 ps
Hold at FF, flow (own session)         +6.2 ps     +6.3 ps     --          +6.1 ps     +6.1 ps
Setup at SS, sign-off                  +14.1 ps    not run     --          +11.9 ps    +7.9 ps
Hold at FF, sign-off                   +5.0 ps     not run     --          +4.9 ps     +5.1 ps
Sign-off slack and electrical          pass        not run     --          pass        pass
Port-register spread SS, flow          17.9 ps     23.7 ps     --          31.2 ps     23.7 ps
Register clock-pin slew TT / SS, flow  63.5/71.8   36.9/52.2   --          36.9/50.8   36.9/52.2
Worst slew behind an input pin, SS     289.5 ps    322.9 ps    --          280.3 ps    285.4 ps
Cells swapped to RVT                   none        15,471      --          15,563      15,466
Hold cells                             1,496       2,086       --          2,040       2,085
Placed cells after routing             67,980      68,689      --          68,665      68,688
=====================================  ==========  ==========  ==========  ==========  ==========

The clock-pin figures are the worst register or bank clock pin (``clock_pin_slew_ps``); at TT the
worst pin is a bank's ``rclk`` at 36.9 ps, every flop lower. The tree bound holds on every layout.

What each showed:

- **p40-28**: aiming at 12 ps on global routes changed enough cells that detailed routing left 179,
  then 147 violations, and stopped there; the extraction refused the layout (72 shorts). Not
  routable.
- **p40-29**: 16 ps on both repairs routed (28 violations at the first call, none at the second).
  The repair on global routes also moved the tree a little for setup: the port-register spread at
  SS reached 32.0 ps there and 31.2 ps at the end, with 128 registers over 25 ps. Sign-off read
  +11.9 ps of setup on an input path (``psum_data[176]``, its capture register 30 ps ahead of the
  mean) and +4.9 ps of hold at FF.
- **p40-30**: the flow read +13.0 ps (two-corner session), sign-off +7.9 ps, on the input path
  ``psum_data[12]`` to ``g_lane[0].u_lane.ingress_q[12]``. The threshold swap had made its port
  buffer, a repeater and a load buffer RVT (from LVT, SLVT and SLVT), since the flow read over
  40 ps there.

The flow against sign-off on input setup
----------------------------------------

``make port-setup-gap`` (``flow/port_hold_gap.tcl`` with ``GAP_SIDE=max`` and
``flow/port_hold_gap.py --check setup``, new for this run) lists every setup end within 60 ps at
SS in the flow's two-corner session against the slack that sign-off's own timing lists for it. A
positive gap is an end that the flow reads better than sign-off.

=====================  =======  ===============================  ===============================
Ends                   Count    p40-29 gap min / median / max    p40-30 gap min / median / max
=====================  =======  ===============================  ===============================
input ``psum_data``    84/92    -8.8 / 1.7 / 10.8 ps             -11.9 / 2.0 / 11.5 ps
input ``rst_n``        7        -10.5 / -9.5 / 5.5 ps            -9.9 / -8.8 / 7.8 ps
input ``scan_in``      1/2      -12.6 ps                         -7.9 / 7.0 / 7.0 ps
input ``drain_ready``  29/31    -0.3 / 1.8 / 5.1 ps              0.8 / 2.6 / 5.8 ps
input ``psum_valid``   7        1.9 / 3.4 / 4.6 ps               2.7 / 4.8 / 4.9 ps
register to register   704/721  -30.4 / -6.8 / 0.8 ps            -28.9 / -6.7 / 0.4 ps
=====================  =======  ===============================  ===============================

Sign-off times the inputs from its own reference register at each corner, and its extraction and
driver model read the long input wires end by end in their own way (the same cause as the inputs'
hold margin, ``runs/p40-14.rst``). Input setup ends read up to 11.5 ps better in the flow; register
ends read worse in the flow, by 6.7 ps at the median. So:

- the flow's constraints take the inputs' latest arrival 12 ps later (``input_setup_margin``,
  covering the largest gap seen, 11.5 ps), as they take the earliest 4 ps earlier for hold;
- the repair on extracted wires aims at 14 ps, the figure the block holds at sign-off;
- the threshold swap leaves every cell on a port path alone, since its slack there is the flow's;
- the hold margin goes from 6 to 7 ps at every stage: sign-off read register-to-register hold at
  FF about 1 ps under the flow (+4.9 and +5.1 ps with 6 ps here), and the block holds +5 ps.

These went into p40-31 together.
