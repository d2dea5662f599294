p40-24: a bound on the clock tree's leaves, and threshold voltage by slack
==========================================================================

p40-23, the layout of the 1.1 candidate, failed sign-off's clock slew check at TT: two register
clock pins on ``clknet_leaf_0__022180_``, a leaf net behind a drain clock gate, saw 63.0 ps against
the 60 ps limit (``runs/so-6.rst``). Its 11 sinks span 54 um in x. The tree builder had estimated
37.6 ps at every register; the flow's own reading of the routed layout at TT, added to the corner
report for this run (``clock_pin_slew_ps`` in ``build/pnr/6_final_TT.txt``), gave 63.5 ps on the
same pin, and no other pin over 50 ps. At SS it read 71.8 ps.

The trial changed two things:

- **Leaves of at most 35 um.** ``clock_tree_synthesis -sink_clustering_max_diameter 35``. On
  p40-23's tree, 42 of 1,042 leaf nets spanned over 40 um (width plus height of their sinks), 12 of
  them behind clock gates; with the bound, every leaf behind a gate spans under 50 um (width plus
  height) and the wide ones left are upper nets that drive clock gates. The tree has 1,231 buffers
  on ``clk`` against 1,193, with the same latency (275 to 296 ps against 268 to 290 ps at SS,
  estimated) and skew (20.6 against 21.7 ps).
- **Threshold voltage by slack** on the routed layout, before fill (``flow/vt_recover.tcl``): cells
  with 40 ps of setup slack become their RVT twin, and a swap goes back where a path through the
  cell ends under 20 ps of setup or 6 ps of hold.

A first attempt, an aim for clock slew in the flow's constraints (``set_max_transition
-clock_path 50``), was dropped after the tree stage: the builder's aim moved from 37.5 to 38.5 ps,
but the tree grew from 1,193 to 1,650 buffers and its skew from 21.7 to 31.7 ps.

Results
-------

Flow figures from ``build/pnr/6_final_*.txt`` (each corner in a session of its own):

================================================  ===============  ===============
Figure                                            p40-23           p40-24
================================================  ===============  ===============
Worst register clock-pin slew, TT                 63.5 ps          48.7 ps
Worst register clock-pin slew, SS                 71.8 ps          65.0 ps
Pins over 50 ps, SS                               3                16
Setup at SS                                       +11.8 ps         +3.3 ps
Hold at FF                                        +6.2 ps          +5.4 ps
Port-register spread SS / TT / FF                 17.9/13.4/11.4   21.7/12.9/13.6
Hold cells (psum inputs among them)               1,496 (788)      2,089 (1,107)
Placed cells after routing                        67,980           68,692
Cells to RVT by slack                             none             none (all went back)
================================================  ===============  ===============

The leaves behind the clock gates came out under 50 ps at TT. Two faults showed:

- **The port-register pass moved two reset registers onto an upper tree net.** The routed pass
  that brings port registers toward the port-register mean (``balance_port_registers`` in
  ``flow/port_skew.tcl``) moved ``u_layer.s0_first`` and ``u_layer.s0_last`` from their leaf to
  ``clknet_3_0__f_clk``, a net that drives ten leaf buffers over long wires. There the register saw
  65.0 ps of slew at SS and its clock 40 ps before the port-register mean, so the path from
  ``rst_n`` through two hold cells into ``s0_first`` kept +3.3 ps of setup at SS in the SS session,
  where the flow's two-corner session read +9.1 ps. The pass now offers a register only leaf nets,
  those that drive no tree buffer.
- **The swap check missed slack lost beside the swapped cells.** 30,074 cells were swapped and
  13,450 went back on the pin check, yet the worst setup fell from +9.1 to +7.8 ps on a path with
  no swapped cell on it, and the script took every swap back. The timer merges the slowest edge at
  any input into a cell's output, so a slower side input (a swapped driver of another input of a
  cell on the path) slows the path too; the swapped flops' clock pins also change their leaf's
  delay a little. The rule now requires the 40 ps on the cells that a candidate drives as well,
  takes back the swapped cells beside a path under a floor (the other loads of its nets, the
  drivers of its cells' other inputs, the flops on its registers' clock nets), and leaves alone the
  flops on leaf nets of port registers, whose clock arrival sets the ports' budgets.

The more pins over 50 ps at SS came from the two reset registers' net and its neighbours; with the
pass kept to leaf nets (p40-27) no register clock pin reads over 55 ps at SS.

Power: what threshold voltage can give
--------------------------------------

Sign-off's power run of p40-23 (TT, the workload's activity, 111.5 mW) was repeated in a scratch
session of the same timer on the same layout and parasitics, with cells replaced by their RVT twins
(``replace_cell``), to bound what a swap can give. Not a sign-off figure; the scratch scripts are not
part of the project.

=============================================  ===========
Cells in RVT                                   Total
=============================================  ===========
none (p40-23 as signed off)                    111.51 mW
every flop (20,815)                            about 109.9 mW
every flop and clock-tree buffer               about 109.4 mW
every cell that has a twin (187,637 swaps)     about 108.4 mW
the first rule's swaps (17,177 cells)          110.83 mW
=============================================  ===========

The figures marked about come from the timer's group totals at three digits, within 0.1 mW.
Even with every cell in RVT, which timing does not allow, the block stays above 1.0.1's 108.1 mW.
