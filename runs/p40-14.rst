p40-14: scan chains against the tree, a buffer at every input pin, and an input hold margin
============================================================================================

The first trial of the base-layer revision, on the frozen netlist and floorplan of p40-13. Three
changes went in together, each judged at the clock tree and after routing:

- The clock tree stage orders each chain again once the tree stands (``flow/scan_reorder.tcl``):
  leaf net by leaf net, the flop that sees the clock latest first, the leaves in windows of four
  along the run, latest first. Chain membership and length, the lockup latch and the first and
  last flop of every run stay.
- Every input but the clocks drives one buffer at its pin. The control inputs keep their fixed
  ``BUFx12f``; the others get a ``BUFx2`` that the repairs size, with the pin's wire kept from
  them. A ``BUFx12f`` at the ``clk`` pin takes the wire ahead of the tree's root.
- The flow's constraints take every input 4 ps early for hold (see the derivation below).

Result
------

Flow figures from the corner sessions (``build/pnr/6_final_SS.txt`` and its neighbours) and the
hold-buffer report (``flow/hold_buffers.tcl``, which now traces through port and repair buffers;
p40-13 counted again with it); sign-off figures from ``make slack`` (``signoff run --only
slack``) on each layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - p40-13
     - p40-14
   * - Scan links that capture later than they launch, FF, after the tree
     - 10,541 of 20,815
     - 935
   * - Hold buffers at the tree
     - 7,388
     - 3,182
   * - Hold buffers after routing: scan paths
     - 5,828
     - 1,091
   * - psum inputs
     - 2,566
     - 1,806
   * - register to register
     - 970
     - 2,480
   * - other classes (other inputs, banks, crossings, outputs)
     - 570
     - 687
   * - all
     - 9,934
     - 6,064
   * - Placed cells after routing
     - 74,193
     - 71,927
   * - Setup at SS, flow / sign-off
     - +9.4 / +14.2 ps
     - +6.1 / +12.3 ps
   * - Hold at FF, flow / sign-off
     - +6.2 / +5.5 ps
     - +8.1 / +7.5 ps
   * - Port-register spread at SS, flow
     - 17.7 ps
     - 12.3 ps

The register-to-register count rose because a hold buffer on a flop's output net that fed both a
D pin and the next SI counted as a scan buffer before; once the SI links no longer need one, the
D path keeps its own. The total fell by 3,870 (39%).

The port buffers replace 760 of the 2,566 psum hold buffers, after paying for the 4 ps margin
below. The rest stay: an ingress register clocked after the reference register still needs the
difference in delay, which the interface's zero minimum input delay sets.

Input hold margin
-----------------

The flow's repairs see both corners in one session, from the one register nearest the mean at
both, with the flow's extraction and its model of the input driver. Sign-off times each corner
alone, from the register nearest that corner's mean, with its own extraction. ``make
port-hold-gap`` puts the two side by side, end by end (``flow/port_hold_gap.tcl`` and ``.py``: the
flow's session on the final layout against the slack of every end in sign-off's timing folder),
as flow slack minus sign-off slack; a positive gap is an end that the flow reads better.

On p40-13 the reference registers differ (sign-off: ``shifted_q[23]`` at SS, ``data_q[74]`` at TT,
``addend_q[17]`` at FF; the flow: ``psum_s1_q[16]`` at both), but their early arrivals differ by
only 3.3 ps at SS (sign-off's later, the safe side) and 0.7 ps at FF. Outputs read 3 to 32 ps
worse in the flow than at sign-off, the safe side, since the flow takes the reference's late
arrival for output hold. The inputs are the risk; their gap on p40-13, before any margin:

======  ===============  ======  ================  ========
Corner  Ends             Count   Gap min / median  Gap max
======  ===============  ======  ================  ========
SS      ``psum_data``    756     -9.4 / -2.2       +8.5
SS      ``axil_*``       60      +0.7 / +1.9       +3.7
SS      ``scan_in``      9       -1.9 / -0.6       +3.5
FF      ``psum_data``    1,151   -7.1 / -0.3       +7.4
FF      ``scan_in``      12      -2.8 / +0.8       +7.9
FF      registers        38,095  -12.1 / +0.7      +6.8
======  ===============  ======  ================  ========

The spread is end by end, not a shift: it follows the long wires from the west pins, which the
two extractions and the two driver models read differently, not the reference register. The
flow's common hold margin of 6 ps covers the registers' worst gap of 6.8 ps within a ps. The
inputs reach 8.5 ps, so they get 4 ps of their own: 10 ps in all against 8.5, with 1.5 ps to
spare. On p40-14, with the margin, the inputs' largest gap is +3.5 ps (``psum_data`` at FF;
``build/pnr/6_final_hold_gap.txt``), that is 7.5 ps before the margin, and sign-off's closest
hold ends are no longer inputs but register to register and scan links (+7.5 ps at FF).
