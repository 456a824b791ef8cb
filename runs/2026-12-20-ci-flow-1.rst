CI flow 1
=========

The first run of ``make ci-flow`` (RTL of 17:05, four cores, beside other work on the
machine) took 19 minutes and passed. It runs the tile in a flow variant of its own
(``VARIANT=ci``) with ``GPL_TIMING_DRIVEN=0`` and ``SKIP_REPORT_METRICS=1``, then holds it to
its constraints, supplies, taps and floorplan and scan targets, and the top's constraints
on its synthesised netlist.

.. code-block:: text

   check_place: PASS
   check_floorplan: txdfe_tile: 12207 passed, 0 failed
   SIGNOFF PARTIAL txdfe_tile (not signed off): 5 passed
   SIGNOFF PARTIAL txdfe_top (not signed off): 4 passed

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - tile synthesis
     - 4 min 50 s
   * - tile floorplan, taps, grid
     - 1 min 55 s
   * - tile placement (global without timing, resize, detailed)
     - 4 min 20 s
   * - placement checks, floorplan check, early sign-off of the tile
     - about 4 min
   * - tile views, top synthesis, early sign-off of the top
     - about 4 min

Without timing-driven placement the tile ends at -78.6 ps instead of +8.4 ps, which
CI does not judge. Global placement took 85 s instead of 627 s. After this run the checks
that follow placement were set to run side by side (``make -j 4``, two cores each), and
CI now also floorplans the top and checks its macros, pins, grid and constraints, which
the tile has none of. That version was not timed here.
