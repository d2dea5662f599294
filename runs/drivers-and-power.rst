Output drivers and the power of 1.1 and 1.2
==========================================

Two figures of the layouts of the control fixes (release run so-12, commit 9f03082) had become
worse than before: the power at the workload of 1.1 (110.71 mW, layout p40-33) and 1.2 (111.87 mW,
layout e1), against the 110.32 mW that both drew up to commit 0641e28, and the derivative's timing
views with 12 fF on every output (layout r2), which missed the layout by up to 7.4 ps. This record
gives the cause of each, the runs that looked for a mend, and what landed. Every power figure here
is sign-off's ``power_mw`` (TT, the workload test on the final netlist, each bank at 2.0 mW), from
``signoff run --only power`` on the layout named, unless it says otherwise.

Outputs that share their driver
-------------------------------

In r2 the ``axil_rvalid`` pin is driven by an ``INVx1`` that also feeds two gates inside, one of
them ahead of ``axil_arready``'s register. A load on the pin sets that net's slew, and the timer
carries the slew through the gate into the paths from ``axil_arvalid`` and ``axil_rready``, which
a Liberty view cannot carry. The flow buffered every input at its pin but left the outputs to
whatever drove them. ``make outputs-check`` (``flow/check_outputs.py``) reads a final DEF and
names every output whose net joins more than its driver and its pin. On the layouts of so-12 it
fails on every release: 10 outputs of 1,345 in p40-33, 7 in e1, 7 in g9 and 7 of 1,344 in r2 (the
AXI4-Lite handshakes and responses, ``drain_valid`` and ``layer_done``), so 1.1 to 1.3 passed the
12 fF pass by the slack of the paths behind, not by construction.

Each such output now gets a ``BUFx2`` of its own at its pin (``flow/output_buffers.tcl``): the
driver and the loads inside move to a new net, the pin keeps its net, which only the buffer
drives, and that net is dont_touch. The first version moved the pin to a new net instead; the
net inside kept the port's name, the netlist that sign-off writes from the DEF then joined it to
the port, and the workload test failed on the gate-level netlist (``AXI4-Lite read of 000 was not
accepted``). Where the buffers go in decides the rest of the layout:

- inserted at placement, they changed the placement, the clock tree and every repair after it.
  Five layouts of 1.1 built so drew 111.3 to 111.6 mW. Two such runs, and one with the buffers
  inserted before global routing, left 103 to 229 router violations at one congested spot of M6
  (x 74 to 110 um, y 10 to 30 um) after four calls of the router, where so-12's layouts had
  routed;
- inserted once the clock tree stood, before global routing, the global route changed and its
  repair added 1,293 cells to 1.1 (111.12 mW);
- inserted at the end of the route stage, beside the input buffers that go in there, inside an
  incremental global route, every stage before stands as in so-12 and the detailed router only
  wires the new nets. 1.1 then has 68,690 placed cells, 10 more than p40-33.

That last form landed, in every release.

Power of 1.1 and 1.2
--------------------

The power of a layout moves with its clock tree and its hold repair. By kind of cell (sign-off's
report by instance, so-12):

===================================  ==============  ==============
Kind (cells, mW)                     1.1 (p40-33)    1.2 (e1)
===================================  ==============  ==============
Clock buffers, the banks' included   1,113, 11.65    1,305, 12.70
Hold cells                           2,528, 0.85     3,555, 1.34
Flops                                20,907, 37.55   20,907, 37.26
Other cells                          44,132, 18.01   44,334, 17.93
Banks                                20, 42.65       20, 42.65
Total                                110.71          111.87
===================================  ==============  ==============

(Fill and tap cells draw nothing and are left out.)

The tree builder aims the leaves at 37.5 ps and about 21 registers, and eases that where the rows
beside a leaf are full. In p40-33 it eased it for the 40 clock gates of the scripted slices (128
registers each, at fixed sites), which each got one buffer and two leaves of 64; in e1 each got
seven buffers. That is 160 of 1.2's 192 more clock buffers. Its hold repair padded 1,712 psum
inputs against 1,205 in p40-33. Neither follows from the RTL, which differs only in the event
counters' enables and the ID.

Runs that did not land, each with the output buffers and the threshold passes below unless said:

=======  ==============================================================  ========  =========
Run      Change                                                          Release   Power, mW
=======  ==============================================================  ========  =========
p11      buffers at placement; leaves of up to 64 at a 45 ps aim          1.1       111.45
x3       buffers at placement, the builder's own leaves                   1.1       111.28
x1       as x3, the repairs pricing power with random inputs              1.1       111.58
x4       as x3, power recovery after the global-route repair              1.1       111.26
x5       as p11, with that recovery                                       1.1       111.47
p11r     buffers before global routing, so-12's tree                      1.1       111.12
e1l      buffers at placement; leaves of up to 64 at 45 ps                1.2       not
                                                                                     measured:
                                                                                     -4.0 ps
                                                                                     setup in
                                                                                     the flow
x6       buffers before global routing; the slice gates' leaves rebuilt   1.2       111.29
         as two of 64 each
x7       buffers at the end of routing; slice leaves rebuilt              1.2       111.62
=======  ==============================================================  ========  =========

Leaves of up to 64 took 1.1 from 957 to 875 leaf buffers and its hold cells from 3,513 to 2,120,
but the slower clock edges moved the repairs to SLVT (8,491 SLVT cells against 4,432), which drew
2.7 mW more in the other cells. The power recovery was taken back by the repair itself (it saved no
area or cost slack, since the worst end was under the target). Rebuilding the slice leaves saved
0.9 mW of 1.2's clock, but the slower edges at 5,120 slice flops and a new hold repair (4,010 hold
cells in x6) gave it back.

What landed: the thresholds of the routed layout are chosen in three passes (``flow/vt_recover.tcl``,
the specification's section Threshold voltage): flops to RVT first, needing 25 ps to spare, since
a path holds at most two and their swaps seldom go back (11,740 of 12,026 stay in 1.1, against
15,419 cells of every kind before); the other cells to RVT at 40 ps; then SLVT cells to LVT at
25 ps. A path that stood under a floor before a pass keeps that pass's swaps beside it while it
loses no more than 0.5 ps. On p40-33 as routed, with so-12's own activity, these passes alone
take the power from 110.71 to 110.29 mW (110.43 mW with the first two). With the output buffers at the end
of the route stage:

=======================  ==============  ==============
Layout                   1.1 (p40-34)    1.2 (e2)
=======================  ==============  ==============
Power at the workload    110.29 mW       111.58 mW
Goal                     at most 110.32  at most 110.32
=======================  ==============  ==============

1.1 meets its goal. 1.2 does not: its own layout stays about 1.3 mW above 1.1's, and no change to
the flow that left 1.1 where it was closed that gap in these runs. The release run so-13 signed
off 1.1, 1.3 and 1.4 on these layouts, with 1.2's goal open.

1.2 on 1.1's layout
-------------------

1.2 differs from 1.1 in three clock-gate enables and two bits of the ID word, all in the CSR
block. Its layout e3 is 1.1's: the flow runs on 1.1's netlist, comes out as p40-34 up to the end of
routing (the clock-tree database is the same file), and there adds 38 gates
(``eco/eco1_gates.tcl``, placed by ``flow/eco_gates.tcl`` where the pins they read stand, inside
an incremental global route). Each enable becomes ``enable & (~all_ones | clear |
~core_csr_rst_n)``, from the counters' QN outputs and the write-slot registers; bits 8 and 9 of
the read data take the select of word 0 from ``read_word``. Everything the gates read is a
register output, a clock-gate enable or a D input, named as in the RTL.

=========================================  ===========================
Figure                                     1.2 (e3)
=========================================  ===========================
Placed cells after routing                 68,728 (p40-34 and 38)
Flow's slack at SS setup / FF hold         +15.4 / +7.1 ps
Equivalence of the final netlist           proved equal to 1.2's RTL
Sign-off: power at the workload            110.29 mW (goal at most 110.32)
Sign-off: setup / hold                     +19.8 / +5.5 ps
Router violations                          0
=========================================  ===========================

These are from the development build (``signoff run --only power,slack,electrical``, the flow
and the equivalence check); the layout built once with four threads and once with eight came
out bit for bit the same. 1.1's layout, built again with the hook in place, is p40-34 bit for bit.
The release run so-14 (commit 282f357) built e3 again bit for bit and signed 1.2 off on it, with
the same figures (``runs/so-14.rst``).
