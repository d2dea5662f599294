Layout runs
===========

``runs/runs.csv`` has one row for each run of the flow on a layout (p32-N at 32 lanes, p40-N at 40,
e1-N for the ECO stage of revision 1.2 on 1.1's layout, eN for 1.2's own layouts, gN for the
1,650 MHz grade of release 1.3 and rN for the 64-row derivative of release 1.4; p11, e1l, e1r and
xN for the trials on the output buffers and power in ``runs/drivers-and-power.rst``) and one for
each sign-off run (so-N). A run that decided something has a record of its own beside
the table. The rows are written by hand from the flow's summaries and logs, and a figure that the
run never reached is left empty.

Columns
-------

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``run``
     - name of the run, as in its record
   * - ``date``, ``commit``
     - day of the run and the commit the flow ran from (``-dirty`` when the work tree had changes)
   * - ``lanes``
     - lanes of the layout
   * - ``stage``
     - last stage the run reached (``route``, ``final``), or ``signoff`` for a sign-off run
   * - ``setup_wns_ps``, ``setup_tns_ps``
     - worst and total setup slack at SS in ps, from the flow (from sign-off on so-N rows)
   * - ``hold_wns_ps``
     - worst hold slack at FF in ps, from the flow (from sign-off on so-N rows)
   * - ``overflow``
     - tracks over the full capacity of the routing layers after global routing (see below)
   * - ``congested_gcells``
     - gcells over the adjusted capacity in ``build/pnr/4_congestion_repair.rpt`` (see below)
   * - ``drc``
     - router violations left by detailed routing
   * - ``core_area_um2``
     - core area in square microns
   * - ``placed_cells``
     - cells placed after routing
   * - ``note``
     - what changed in the run and what it showed

Congestion
----------

The route stage holds back a quarter of the tracks of M2 to M7 from global routing
(``flow/route.tcl``), so the global router works against an adjusted capacity of three quarters of
each layer. The two congestion columns count against different capacities.

``overflow`` is the router's overflow after its own rerouting passes, in tracks over the full
capacity of the layers, as the route log reports it. It reads 0 on every routed run, because every
global route in the logs that are left ended with each gcell edge over the adjusted capacity still
holding free tracks. No script fills this column, and it does not show how far global routing runs
over the adjusted capacity.

``congested_gcells`` is read from the global router's congestion report
``build/pnr/4_congestion_repair.rpt`` as the route stage leaves it. The stage names this report at
the global route that follows the repair on global-route parasitics, and the router writes into it
the markers of the last global route that found congestion. On a finished run that is the global
route inside the repair on extracted wires, after detailed routing. p40-28 stopped before that
repair, so its figure comes from the earlier route. Each marker is one gcell in one direction, and a
gcell over capacity in both directions is counted once. ``flow/congestion_count.py`` prints the
count and the tracks over in all, for example on p40-32::

    $ python3 flow/congestion_count.py build/pnr/4_congestion_repair.rpt
    build/pnr/4_congestion_repair.rpt  6916 gcells  9746 tracks

The congestion map ``runs/congestion.png`` takes its caption from the same code, and the records
quote the same figure. The route log's own summary counts gcell edges instead (7,560 edges for
p40-32's 6,916 gcells), so it cannot be compared with this column. The record of p40-1 gives such a
log figure, 7,542 edges.

The reports of these runs are gone, so their ``congested_gcells`` is empty: p32-1, p40-1 to p40-5,
p40-14 to p40-22, p40-25, p40-26 and so-1 to so-3.

The rows e1-N are ECO stages of revision 1.2 on layout p40-32, and so-8 and later sign off 1.2.
The ECO routes only its own nets, in a session of its own, and leaves 1.1's global routing and
its congestion report as they are, so these rows leave ``congested_gcells`` empty; 1.1's 6,916
gcells stand for them.
