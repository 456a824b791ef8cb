Detailed routing of the top on the RTL of the column stages (stopped)
=====================================================================

Run top-route-8 took the global route of top-route-7 (runs/2026-12-22-rebuild-r2.rst: the west end's logic in its
placement region, a register stage at each column, the denser power grid) into the flow's detailed router
(``make top-run VARIANT=r2 NUM_CORES=12 STEPS="do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"``), 12
threads, beside other runs. The last reading of its log, at the end of pass 9, had pass 10 running; the build
machine was replaced after that, and no database, log or picture of the run was kept, so the counts below are those
read off the router's log while it ran.

.. list-table::
   :header-rows: 1

   * - pass
     - top-route-6 (b707704, 14 threads)
     - top-route-8 (this RTL and floorplan, 12 threads)
   * - 0
     - 8,620 (48 min)
     - 12,329 (57 min)
   * - 1
     - 1,292
     - 3,760
   * - 2
     - 714
     - 3,038
   * - 3
     - 42
     - 842
   * - 4
     - 0 (clean, 2 h 38 min in all)
     - 695
   * - 5 to 9
     -
     - 539, 411, 308, 296, 210 (3 h 47 min after the start, at the end of pass 9)

What it decided:

* The floorplan of top-route-7 does not route faster than that of top-route-6. The first pass left 43% more
  violations, and after the fifth pass the count fell by about a quarter per pass where top-route-6 had been clean.
  At that rate the route would have needed well over five hours. The floorplan's aim, a quieter middle channel,
  is therefore not shown; the detailed router spends more, not less.
* The global route had no overflow (top-route-7: 8.23% of all routing resource, 651,738 um of wire against
  581,997 um in top-route-5). The two changes that take routing resource are the new grid's M6 straps over the tiles
  (11% of M6) and the longer wires from the west end's region to the columns and ports. Which of the two holds the
  remaining violations was not read: the run ended before the flow's congestion and routing pictures were written.

What was not run: fill, the final report, GDS, the ECO and sign-off on this database.
