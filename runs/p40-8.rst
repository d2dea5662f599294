p40-8: hold repair keeps setup in hand
======================================

In p40-7 the worst setup path at the slow corner ended in a hold buffer on the shared end of a long
and a short path. The hold repair may spend all setup slack above zero, so the larger hold margin
of p40-7 cost 2 ps of setup where p40-6 had little to give.

Fix
---

The hold repairs after the tree and after global routing now keep 5 ps of setup
(``-setup_margin 5`` beside ``-hold_margin 6``), the same setup that the routed repair aims at.
Nothing else changed.

Result
------

Flow figures, extracted with the platform's rules:

.. list-table::
   :header-rows: 1

   * - Figure
     - p40-7
     - p40-8
   * - Setup, SS
     - -1.2 ps
     - +9.4 ps
   * - Hold, SS / TT / FF
     - 7.3 / 11.1 / 5.3 ps
     - 10.6 / 10.5 / 3.2 ps
   * - Port-register spread, SS / TT / FF
     - 21.9 / 16.5 / 13.2 ps
     - 17.7 / 13.3 / 12.8 ps
   * - Hold buffers
     - 9,911
     - 10,101

Setup gained 10.6 ps, and the worst slow paths are again the accumulate loop (14.8 ps) and the
sum of four into the lane's addend (9.4 ps). Drain outputs have 72.4 ps.

Hold at FF lost 2 ps on two ends, ``g_lane[31]`` and ``g_lane[29]`` from ``addend_q[30]`` to
``result_q[30]``: one full adder between two registers, with the result register clocked 34 ps
after the addend register. Both repairs reported RSZ-0064 and left them, since any buffer before
``result_q[30]`` also delays the carry chain that ends there. p40-9 pads those paths at their
launch side.
