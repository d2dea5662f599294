g1: 1.2's RTL synthesized at 606 ps on 1.1's flow
==================================================

The grade's first run took revision 1.2's RTL as it stands (``grade/rtl`` a copy of the patched
RTL), synthesized it against the grade's constraints at 606.06 ps and laid it out with 1.1's flow
and settings, to see where the block stands 10% faster before anything changes.

Synthesis built the carry networks for the new clock: 59,057 cells (58,190 at 666.7 ps), 7.9%
SLVT, and an estimated loop path of 540 ps against 541.7 ps required. The layout ended at
-65.3 ps at SS (TNS -2,566 ps), with FF hold at +3.5 ps, both from the flow's final report:

.. code-block:: text

   loop_max       -14.0  g_lane[32].u_lane.result_q[0] -> result_q[31]
   fold_pair_max  -15.0  g_pair[4].u_fold.pair_fold_q[0] -> pair_q[0][31]
   fold_quad_max  -34.9  g_pair[6].u_fold.pair_q[2][1] -> g_lane[24].u_lane.addend_q[31]
   ingress_max    -10.5  psum_data[243] -> g_lane[7].u_lane.ingress_q[19]
   drain_ready_max -8.6  drain_ready -> u_drain.g_pair[8].g_entry[1].u_gate.u_icg/ENA
   worst          -65.3  g_lane[12].u_lane.result_q[29] -> u_drain...shifted_q[14]

The worst ends were the drain's D1 and D2 stages, through AO21 and AO221 cells at 174 to 181 ps of
slew that the repairs had left: their log reads "Room was not short (6,984 um2 free, 56.3% of the
cells): further steps gained less than they cost", at a price of 2.5% of area for 1% of period.
The floorplan had derived a die 1.08 um taller than 1.1's from the larger netlist (252.72 x
146.88 um), which breaks the drop-in outline. Both findings went into the review of the grade's
plan (G1, G5 in *Silkworm-ACB design review*, section "Release 1.3, the 1,650 MHz grade").
