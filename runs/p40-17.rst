p40-17: a slew cap of 250 ps in the flow (failed)
=================================================

With a buffer at each input pin, the wires behind the west port buffers run up to 150 um, and the
repairs left their slew at SS as high as 311.6 ps (``psum_data[751]`` behind its buffer in
p40-16), under the kit's 320 ps limit but close to it. p40-17 is p40-16 with
``set_max_transition 250`` in the flow's constraints, so that the repairs keep those nets well
under the limit, and with the pass that takes hold buffers off paths missing setup
(``setup_path_hold_buffers``, from p40-15).

.. list-table::
   :header-rows: 1

   * - Figure
     - p40-16
     - p40-17
   * - Buffers and resized cells for slew at placement
     - 266 and 242
     - 494 and 354
   * - Hold cells after routing
     - 4,745
     - 6,341
   * - Placed cells after routing
     - 71,117
     - 73,783
   * - Setup at SS, flow
     - +9.5 ps
     - +5.5 ps
   * - Hold at FF, flow
     - +6.8 ps
     - -8.3 ps (3 ends, TNS -23.4 ps)
   * - Port-register spread at SS, flow
     - 12.5 ps
     - 30.2 ps

Sharper edges on the long input wires cost 570 more hold cells at the psum inputs and 820 more
between registers, for a slew that the kit's limit already bounds. The cap is dropped; the record
of each release gives the worst slew at and behind the input pins instead.

Failing ends
------------

``g_lane[10].u_lane.ingress_q[16]`` to ``ingress_q[27]`` (-8.3 ps at FF), ``[15]`` to ``[17]`` and
``[13]`` to ``[30]``: scan links inside lane 10's ingress register. Lane 10's ingress registers
came out late on their clock gate's leaf nets, and the port pass after the routed repair moved
four of them (``ingress_q[13]`` to ``[16]``) onto the gate's upper net. They now see the clock
earlier than the flops they feed on the chain, and nothing repaired hold after that pass: the
launch-side pass skips a link whose first pin after the launching flop is the SI pin itself. This
is the failure of p40-11 in another lane.

Fix
---

``flow/route.tcl`` repairs hold once more, with the same margin, after the launch-side pass and
before the last detailed route, so a clock pin moved by the port pass is never left behind.
