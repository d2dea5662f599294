r1: the first layout of the 64-row derivative
=============================================

r1 is the derivative's first full run: its netlist (57,939 standard cells, 20,727 flops, sha256
``86f674dc3eddb0f9``) through 1.1's flow with the derivative's settings (``r64/r64.mk``). The
floorplan derived the outline from the netlist's area at 62%, 245.16 x 141.48 um less a
122.04 x 70.20 um notch (box 34,685 um2, L at 61.9%), which was then frozen as the derivative's
setting. The banks stand 32.4 um apart with the first M6 strap of each leg 2.7 um (south leg, held
down by the core edge) or 3.2 um (west leg) above their bottom edges, and the slice script put
the read-data and ingress registers at the ``rdata_out`` rows and the result and forwarding
registers at the ``wdata_in`` rows, 5.292 um apart. The route gate passed, and r1 became the
layout of release 1.4 (final DEF sha256 ``cb13d38d4f34f230``).

The first try of the floorplan stopped in the macro script: the south leg's rows (1.08 to
70.20 um) have no place for a stack of two banks 32.4 um apart with the strap 3.2 um above each
bottom edge. The script now takes the nearest place that fits and checks that the strap lands
between 0.5 and 5.9 um above the bottom edge, where both rails cross the bank three times.

The flow's corner reports, against 1.1's final layout p40-32 (same flow, same constraints):

================================================  =================  =================
Figure (flow, functional)                         1.1 (p40-32)       1.4 (r1)
================================================  =================  =================
Setup at SS                                       +14.6 ps           +14.5 ps
Accumulate loop (result to result) at SS          +14.6 ps           +26.6 ps
Fold, sums of four at SS                          +14.6 ps           +23.4 ps
Ingress at SS                                     +54.7 ps           +67.3 ps
Hold at SS / FF                                   +16.0 / +7.2 ps    +18.4 / +6.0 ps
Port-register spread at SS                        13.5 ps            11.2 ps
Clock-pin slew at SS                              69.9 ps            48.6 ps
Placed cells after routing                        68,085             68,984
Router violations                                 0                  0
================================================  =================  =================

The loop keeps 1.1's arrangement at the ``wdata_in`` rows, with three of the operand select's
sources beside the result register, and it gained 12 ps against 1.1, which the shorter distance
between the two pin groups (7.3 um against 9.5 um) and the shorter bank explain. The worst end
is a registered operand select into a result register (``g_pair[9].u_forward.select_s5_q[0]`` to
``g_lane[36].u_lane.result_q[31]``, +14.5 ps).
