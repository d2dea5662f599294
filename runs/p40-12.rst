p40-11 and p40-12: scan chains reordered against the tree (not adopted)
=========================================================================

The scan paths carry 5,828 of the 9,934 hold buffers of p40-10. Chains are stitched by place
before the tree exists, and a link from Q to the next SI has no gate, so every link that launches
a few ps before it captures needs a buffer. Shift runs at 100 MHz, so setup allows a cut.

Trial
-----

Once the tree stood, each run of consecutive flops of one clock was cut into windows of 16 along
the chain, and each window was reordered from the latest clock arrival to the earliest, so that no
link inside a window captures later than it launches. Chain membership, lockup latches and chain
lengths stayed. p40-11 reordered every flop; p40-12 kept the first and last flop of each run, so
the registers at the scan ports stayed the same, and moved port registers only when more than
20 ps from their mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - p40-10
     - p40-11
     - p40-12
   * - Hold buffers on scan paths
     - 5,828
     - 3,668
     - 2,976
   * - Hold buffers in all
     - 9,934
     - 8,584
     - 7,052
   * - Placed cells after routing
     - 74,192
     - 73,011
     - 71,343
   * - Port-register spread, SS (flow)
     - 17.7 ps
     - 31.8 ps
     - 19.3 ps
   * - Setup at SS, sign-off
     - +14.2 ps
     - not run
     - +11.5 ps
   * - Hold at SS / TT / FF, sign-off
     - 4.2 / 11.4 / 5.5 ps
     - not run (FF -5.0 ps in the flow)
     - 2.4 / 8.8 / 3.4 ps

In p40-11 a new flop at the head of chain 1 became a port register, and the port pass after the
routed repair moved four ingress registers of lane 28 onto the upper net of their clock gate.
That put load on the whole gate's tree and broke hold between the lane's ingress flops by 5 ps.

p40-12 cut 2,852 buffers (3.8% of the cells) and met every timing check of sign-off
(``signoff run --only slack`` on its files). Its closest hold ends are input ports: ``scan_in[1]``
straight into an SI pin at SS (2.4 ps) and psum inputs at FF (3.4 ps). Sign-off counts each input
from the early arrival at its reference register, one corner a session, while the flow's repairs
see both corners at once with one reference, so these ends read 5 to 8 ps better in the flow. The
FF hold of p40-12 is below the 3.7 ps of so-2, so the closing layout stays p40-10 and the reorder
is not in the flow. Adopting it needs the flow's repair to see the port budgets as sign-off does,
one corner a session, or a hold margin of its own on the inputs.
