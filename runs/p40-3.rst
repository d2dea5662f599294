p40-3: input buffers, and what the bank clocks cost
===================================================

Sign-off wants a buffer between each switching input and the logic it drives. After the first
placement, the flow now finds every input whose loads include anything other than a register, a
buffer or an inverter, and puts a buffer just inside the core. Eleven inputs qualify (the AXI4-Lite
valids and readies, ``drain_ready``, ``layer_start``, the psum tags, ``rst_n`` and ``scan_en``). The
buffers are kept out of the repairs, so that no later step removes them.

Findings
--------

Setup missed by 4 ps after the routed repair. The worst path runs from ``psum_valid`` through its new
buffer into the enables of the S0 clock gates, whose clock pins sit about 145 ps ahead of the mean
register arrival that the input delay counts from. The fixed BUFx4 alone took 45 ps::

    300.0  606.2 v input external delay
      4.6  610.9 v psum_valid (in)
     44.7  655.5 v port_buffer_84756/Y (BUFx4_ASAP7_75t_L)
     ...
    -62.2  745.7   library setup time
                    -4.0   slack (VIOLATED)

The clock tree needed 11,251 hold buffers, against 4,805 in p40-2. Most went to the banks' inputs.
Each bank's clock buffer hangs on the input net of the nearest leaf buffer, and its own delay into
50 fF of clock pins put 17 banks 25 to 45 ps behind the registers of their slices. Three banks whose
nearest leaf sits one level higher came out 90 ps early. Measured at the slow corner:

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Count
     - Earliest
     - Mean
     - Latest
   * - Ingress registers
     - 1,280
     - 288.7 ps
     - 299.6 ps
     - 310.8 ps
   * - Read-data registers
     - 1,280
     - 291.0 ps
     - 301.1 ps
     - 313.8 ps
   * - Bank read clocks
     - 20
     - 205.9 ps
     - 310.6 ps
     - 345.5 ps

Fixes
-----

The input buffers are BUFx12f. After the tree is built, each bank buffer now moves up or down the
tree until the bank sees the clock within 25 ps of 40 ps before the mean register arrival. An early
bank clock costs nothing on its short write and address paths and gives the read path more room,
while it takes most of the 50 ps input hold off the data paths (p40-4).
