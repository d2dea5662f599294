Own checks and their failing inputs
===================================

Each check that the project writes was run once on a bad input and failed there. The table gives
what each check reads, the bad input and what it printed. The bad inputs were copies under the build
folder and are not kept.

.. list-table::
   :header-rows: 1

   * - Check (make target)
     - Reads
     - Bad input
     - Result on it
   * - ``floorplan-check``
     - floorplan and placed DEF, flow settings
     - a placed DEF with one ``psum`` pin moved off the west edge
     - fail on the pin side, exit 1
   * - ``slices-check``
     - slice sites and the routed DEF
     - a routed DEF with one ingress register moved 10 um
     - fail on that register, exit 1
   * - ``route-gate``
     - final timing summary and the gate report
     - a summary with 3 router markers and -2 ps of setup slack
     - fail on both and on the missing figures, exit 1
   * - ``scan-sim``
     - final netlist and the stitch record
     - SI pins of two flops swapped; one SI cut; 300 flops bypassed
     - chains 3 and 8 fail; chain 3 fails; chain 0 fails on length and balance
   * - ``vt-share``
     - final netlist
     - the real netlist with the cap lowered to 5%
     - fail at 6.3%, exit 1
   * - ``xcheck``, ``xcheck-netlist``
     - RTL, newest netlist
     - the reset of ``axil_bvalid`` removed (RTL) or its reset gate tied high (netlist)
     - ``axil_bvalid`` unknown from the first cycle, exit 1
   * - ``equiv``
     - newest netlist and the RTL
     - one ``AND2x2`` changed into ``OR2x2``
     - not equivalent, the changed gate among the suspects, exit 1
   * - ``model-faults``
     - the two Murphi models with a planted fault each
     - seven faults (no S7 forward, a non-result lane that does not write, and five more)
     - each counterexample reported, as the target requires
   * - ``model-selftest``, ``cases-check``
     - the reference model and the committed vectors
     - one wrong expectation; one edited result word
     - ``FAIL round 7/2``; ``FAIL result 48 differs``, exit 1
   * - ``views-check``
     - each corner's Liberty view and the layout, both timed in the small top
     - the FF view with the rising delay of ``drain_data[7]`` scaled by 1.1; the FF view whose
       ``psum_data[269]`` pin carries 32 fF, the wire that its port buffer hides since release 1.1
       (``make views-check-fails``; up to 1.0.1 the fault took that wire out of the pin)
     - ``MISS output_max drain_data[7] rise``, +26.3 ps; ``MISS setup psum_data[269] rise``,
       -30.3 ps, and its hold, +27.6 ps (layout p40-32). Release 1.0's views, without boundary
       terms, fail too: 3,689 to 5,361 misses a corner
   * - ``outputs-check`` (and ``eco-``, ``grade-``, ``r64-outputs-check``)
     - a release's final DEF
     - the final DEFs of the release run so-12, before the output buffers: layouts p40-33 (1.1) and
       r2 (1.4)
     - ``OUTPUTS FAIL: 10 of 1345 outputs share their driver`` and ``7 of 1344``, each shared
       output named with its driver and loads (r2: ``axil_rvalid`` from ``_060999_/Y`` with
       ``_096615_/A2`` and ``_096585_/A1``), exit 1
   * - ``outline-test``
     - the abstract, the OVERLAP layer and a small top placed round the block
     - one pin moved inside the L; an OVERLAP shape over the whole box (``make outline-test-fails``)
     - ``pin off the L's edges: psum_valid``; ``OVERLAP shapes cover 9143.41 um2 outside the L``
   * - ``eco-masks`` (in ``eco/metal_eco.mk``, outside the build since the control fixes)
     - 1.1's and 1.2's GDS, layer by layer
     - 1.2's GDS with one flop moved by a site (``make eco-masks-fails``, at commit 0641e28)
     - ``GDS-DIFF FAIL: base layers differ``, naming well, fin, gate, gate cut, active, implants,
       LIG, LISD, threshold and boundary layers, exit 1
   * - ``eco-mutants``
     - the patched RTL and the patched testbench
     - 23 mutants of the changed lines
     - each fails ``csr`` or ``saturate``; the unchanged copy passes first
   * - ECO testbench patch
     - the patched RTL
     - counters that still wrap (``tests/faults/eco1_counter_wraps.patch``, a fault of the ECO
       sign-off); the old IDENT
     - ``saturate`` fails (``read of 014 returned 00000001, expected 0000ffff``); every run fails on
       the ID
   * - ``congestion_count.py``
     - the global router's congestion report
     - a report with one field cut; a missing report; a marker cut short
     - ``cannot read``, ``cannot read ... No such file``, ``the last marker is cut short``, exit 1
   * - ``route-gate`` with ``ROUTE_GATE_FUNCTIONAL`` (the grade's)
     - the flow's summary and the functional corner reports of SS and FF
     - a summary at -10.6 ps of setup; a corner report without its slack lines
     - ``FAIL slow_setup_wns_ps -10.6`` without the corner reports; ``lacks setup_wns_ps or
       hold_wns_ps``, exit 1
   * - ``grade-views-check``, ``grade-outline-test``
     - the grade's views, timed at 606.061 ps, and its abstract against 1.1's outline
     - the planted faults of 1.1's rules on the grade's views; g1's abstract, 1.08 um taller
     - both faults fail; ``252.72 x 146.88 against 145.8``, 136.47 um2 of the shape outside the L
   * - testbench
     - the RTL
     - the STATUS clear acting in both core cycles; S5 or S7 forwarding disabled
     - the ``csr`` run fails; the smoke and ``stale`` runs fail
   * - ``floorplan-check`` with ``BOX_LIMIT`` (the derivative's)
     - the floorplan DEF and the limit of the bounding box
     - the derivative's floorplan DEF with the die 3.24 um wider (``tests/faults/widen_die.py``)
     - ``FAIL  floorplan: bounding box`` over 35,100 um2, exit 1 (sign-off's fault
       ``box_over_limit``)
   * - ``r64-mutants``
     - the derivative's composed RTL and bench
     - the composed tree of 1.2, where the mutants' texts do not occur; a plusargs list with an
       unknown test
     - stops before any build on the first mutant found 0 times, exit 1; the unchanged copy fails
       on ``unknown test nosuch``, exit 1

   * - testbench additions (``tb/acb_tb_fixes.patch``), runs ``resets`` and ``drain``
     - the RTL of each release
     - the RTL of commit 0696f7c, before the control fixes, in all four releases
     - ``resets`` fails (``drain_valid high with no result due (row 8 group 0)``) and ``drain``
       fails (``layer_done for A in cycle 25, A completes in cycle 25``) in each
   * - ``fix-mutants``
     - 1.1's RTL and its composed bench
     - 30 mutants of the lines of the control fixes
     - each fails some run (``resets``, ``drain`` or others); the unchanged copy passes first

Sign-off plants eight faults of its own in these checks on every release run (``[[fault]]`` in
``signoff/acb.toml``): a slice register moved 3 um, a scan chain lengthened past 10%, the SLVT
share pushed to 30%, the notch moved, an output pin's net given a load inside the block
(``tests/faults/share_output_driver.py``) and a bank write three cycles late, and two more in the
RTL: a start that ignores the core copy of the CSR reset and a drop counted as transferred at once. The
late bank write runs only with ``--release``, since it runs the bench twice. The grade's configuration (``signoff/acb_1650.toml``)
plants the same four faults of the layout checks in the grade's build folder, a late bank write in
the grade's RTL, counters that still wrap and the grade's drain counting a drop at once, seven in
all. 1.2's (``signoff/acb_eco1.toml``) plants the four in its own build folder, a late bank write
and counters that still wrap. The derivative's (``signoff/acb_r64.toml``) plants
the four in its own build folder, a box over the die limit, a late bank write in its RTL and a
level-0 row sum that stops at row 63 instead of wrapping, seven in all.

The reports ``port-hold-gap``, ``port-setup-gap`` and ``power-split`` pass or fail nothing. Each
stops on a missing file, an end or a line that it can't read: ``power-split`` on a report by
instance with a non-numeric power stopped with ``cannot read`` and exit 1.
