g4 to g6: a clock gate for each lane behind the port-driven enables
====================================================================

g4 gave every lane its own ingress gate (``psum_valid``) and its own gates for the drain's entries
and output register (``drain_ready``), so each gate drives one leaf. On g4's tree the gates saw the
clock 121 ps (drain entries) and 102 ps (ingress) before the registers' mean, against about 160 ps
before; but the enables now reach four times as many gates, and ``drain_ready`` still passed an
inverter, an OA331 and an AND2 on its way. g4's detailed route stuck at 54 violations in two calls,
again at the bottom of the west leg (x 100 to 110 um, y 10 to 30 um, on M6). A stuck route now
gets one more call from another router seed.

g5 added the 2:1 choice by ``drain_ready`` between register terms in the drain's enables. It routed
in two calls (174, then 0). Synthesis mapped the choice back into the same inverter, OA331 and
AND2, so ``drain_ready`` ended at +1.3 ps in the functional report, as in g2. The worst end moved
to the address generator, -21.3 ps at SS: ``u_layer.s0_group[0]`` to ``row_q[6]``. The route log
shows why: after the last repair on extracted wires the port-register pass moved
``s0_group[0]``'s clock pin to a later leaf (``clknet_leaf_105_clk``, 77.5 ps through a BUFx4),
and the paths it launches lost that time with no repair after them. The pass now keeps a move only
if no path through the register would end under 5 ps (``PORT_SKEW_SETUP_GUARD``, the grade's
setting).

=========================================  ==============  ==============
Figure                                     g2              g5
=========================================  ==============  ==============
Setup at SS, flow / functional             -26.0 / -0.0    -21.3 / -21.3
Hold at FF, functional                     -0.7            +7.2
Clock-pin slew at TT, functional           not read        54.6 ps
Port-register spread at SS                 14.6 ps         23.3 ps
Gcells over the adjusted capacity          8,912           7,890
Cells after routing                        70,911          70,729
=========================================  ==============  ==============

g5's route stage was run again on its tree with the guard (g5r), and the whole flow again from an
empty folder with the committed settings (g6). g6's routed and final DEFs equal g5r's bit for bit.
Setup at SS ended at +1.0 ps (functional report) and FF hold at +7.2 ps; the port registers'
spread at SS is 25.4 ps. Sign-off's ``slack`` and ``electrical`` on g5r passed every item but one:
hold in the shift mode at FF, -8.6 ps from ``csr_rst_n`` to ``u_csr.core_csr_rst_n``. The shift
mode times ``csr_rst_n`` against ``csr_clk``, as it is launched, with the crossing's 28 ps of hold
uncertainty into that core-domain flop, while the grade's flow had timed the port against ``clk``
(8 ps). The flow's constraints now add the port's hold against ``csr_clk`` as well (g7).
