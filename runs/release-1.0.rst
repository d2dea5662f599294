Release 1.0
===========

Release 1.0 of the accumulation buffer is layout p40-13 at LANES = 40, built by the release run
so-4: ``make signoff SIGNOFF_FLAGS=--release`` at commit e1f0baa, from a fresh checkout's sources
and an empty build folder. The same make call synthesised the RTL, ran the flow to GDS, wrote the
hand-off views, ran ``signoff`` with the release bars and then the project's own checks. The tag
``v1.0`` marks the commit that records it, whose sources are those of e1f0baa.

Verdict
-------

The run ended ``SIGNOFF PASS acb: 31 passed; not applicable: frozen, antenna, levels`` under the
release bars, with every planted fault caught and the figures within 2% of ``runs/signoff.csv``.
``runs/so-4.rst`` has the run and its own checks. Setup at SS +14.2 ps, hold +5.5 ps (FF), port
registers within 18.8 ps of their mean, static drop 1.57% (VDD) and 1.39% (VSS), 108.1 mW at TT.

Exit criteria
-------------

.. list-table::
   :header-rows: 1

   * - Criterion
     - Result in so-4
   * - Sign-off in every mode (func, shift) at SS, TT and FF, with the SLVT share
     - met: 36 of 36 slack items in func and shift at SS, TT and FF (setup +14.2 ps, hold +5.5 ps),
       clocks 16 of 16; SLVT 4.79% of the cells against 25% (``make vt-share``)
   * - Every scripted datapath register within 2 um of its site after routing
     - all 6,400 at 0.00 um (``make slices-check``)
   * - Same-address workload on the RTL and the routed netlist at one psum per lane per cycle,
       with the ingress-to-write bound
     - met: ``FIGURE lane_rate 1.0000`` on the RTL (bench) and on the routed netlist from three random
       starts and all ones (gatesim), latency 8 cycles from ingress to drain; the ingress-to-write
       bound of 8 cycles (6 in the design) is held by an assertion, and the planted late bank write
       failed the bench

Hand-off views
--------------

All are written into ``build/handoff`` by the same run, from the final database. The text views
are also committed under ``handoff/``, and sign-off's ``rebuilt`` check found them equal to the
ones built (7 of 7). GDS, netlist, SPEF and the SDC are built, not committed. The three SPEF files
are one extraction, as the kit has one set of rules.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 20 15 65

   * - File
     - Size (bytes)
     - SHA-256
   * - ``acb.gds``
     - 122,849,418
     - ``a2c12bfd736f226866f2630be995554515a4429f433aa7069016bbdc985e55f3``
   * - ``acb.lef``
     - 3,792,570
     - ``89678bab89829bbac1f327aa198d81415084f32357aff9c3c2bf47621b0bdf52``
   * - ``acb.sdc``
     - 1,029,818
     - ``0c54b8e76437eb13759f8d8796dbc6376415fbf6c9821760c7dca09d2531fbe8``
   * - ``acb.v``
     - 20,044,947
     - ``84341663179921054b65816830fa44d92c735110e858c33b52040f620830bbb8``
   * - ``acb_ff.lib``
     - 7,304,578
     - ``5420870e820d4ecebb4c8e87ee83f9bd6c725b6a6a39a7a2accc532ff21e29b3``
   * - ``acb_ff.spef``
     - 145,052,031
     - ``c103164bec4260b72faf9773b5875ec3c0ac127830f666382d48c994e7935c49``
   * - ``acb_keepout.tcl``
     - 1,565
     - ``9da03453e7a53daa71c686fed5e0a49b95fd0aa8df00b42e97072be20c69355e``
   * - ``acb_overlap.lef``
     - 170
     - ``895ca31cbdbf7452f069ec65c58eb6e43643fe73ccbd2e56ffaa609debb69ce9``
   * - ``acb_ss.lib``
     - 7,439,809
     - ``87d130f83f8ad62fadc6462755499da9570b30741f42f416c2b04f79a5034f64``
   * - ``acb_ss.spef``
     - 145,052,031
     - ``c103164bec4260b72faf9773b5875ec3c0ac127830f666382d48c994e7935c49``
   * - ``acb_tt.lib``
     - 7,400,935
     - ``78f5f3e5a5494afe7b07d5659140fd66d39310685fb9fb6a21ad708db39637f6``
   * - ``acb_tt.spef``
     - 145,052,031
     - ``c103164bec4260b72faf9773b5875ec3c0ac127830f666382d48c994e7935c49``
   * - ``placement.rst``
     - 5,312
     - ``2a354c2d745cbc483f8a3a251bf743909580ac40ff437092b712c7612e5559e6``

Open at this release
--------------------

- ``views-check``: the Liberty views give clock-to-output 8.3 to 9.3 ps and clock latency 3.5 to
  4.7 ps later than the layout timed on sign-off's parasitics (``signoff/pending``). The top must
  keep 9 ps of hold margin on paths from ``drain_*`` or time the block flat.
- The bank has a typical timing view only and no layout, and its power is the specified 2.0 mW,
  so paths through it, the power and the drop are estimates.
- 5,828 hold buffers sit on scan paths; reordering the chains after the tree cut 2,852 in trial
  p40-12, which was not adopted (``runs/p40-12.rst``).

Rebuilding
----------

From a clean checkout of the tag, with ``build/`` empty or a link to an empty folder::

    make signoff SIGNOFF_FLAGS=--release

The flow pins its thread count, and the netlist, the layout and the views come out bit for bit as
listed above. ``make release-record`` prints the checksum table again.
