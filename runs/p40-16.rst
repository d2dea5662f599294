p40-16: the kit's delay cells for hold repair (adopted)
=======================================================

The flow's dont-use list bars every fractional-drive cell (``*xp*_ASAP7*``), as the kit's own flow
does, and with them the delay cells ``HB1xp67`` to ``HB4xp67``. p40-16 is p40-15 with the RVT delay
cells allowed for hold repair alone (``HOLD_DELAY_CELLS``; ``repair_hold`` in ``flow/setup.tcl``
lifts the bar for the call and sets it again). Setup repair, slew repair and the tree never see
them. It was routed to the end and read by the router and by sign-off's rule deck.

.. list-table::
   :header-rows: 1

   * - Figure
     - p40-15 (buffers only)
     - p40-16 (delay cells allowed)
   * - Hold cells after routing
     - 6,033
     - 4,745
   * - of them delay cells (HB1 / HB2 / HB3 / HB4)
     - none
     - 3,567 (2,286 / 807 / 291 / 183)
   * - psum inputs / register to register / scan paths
     - 2,395 / 1,878 / 1,059
     - 1,367 / 1,857 / 1,038
   * - Placed cells after routing
     - 73,008
     - 71,117
   * - Setup at SS, flow
     - -44.9 ps (one end)
     - +9.5 ps
   * - Hold at FF, flow
     - +6.9 ps
     - +6.8 ps
   * - Router violations after the last detailed route
     - 0
     - 0
   * - Sign-off (``--only slack,routing,drc``)
     - not run
     - setup +8.0 ps, hold +4.8 ps at FF; 0 router violations; drc 0 violations
   * - Sign-off's stock-deck markers, not judged
     - 89,983 (so-5, p40-13)
     - 92,258
   * - Wire length
     - 704,045 um (so-5, p40-13)
     - 731,545 um

A delay cell gives about two to three times the delay of a ``BUFx2`` in less or the same area
(``HB1xp67`` is 0.058 um2 against 0.073 um2), so the hold repair needs fewer cells where it pads
by tens of ps: the psum inputs took 1,367 cells for 2,395.

The rule deck of sign-off ran on 78 of the die's 390 windows, its own sample, and found no
violation; the delay cells lie all over the die, so every window held some. The markers of the
13 rules that stock blocks break too rose by 2,275 (2.5%), about as the cell count and wiring did,
and are not judged. The router's pin access took the cells without a violation.

Adopted: the delay cells are clean in routing and in the deck, they take fewer cells and less
area, and they are RVT, so they add no SLVT. ``HOLD_DELAY_CELLS`` names the four RVT cells by
default.
