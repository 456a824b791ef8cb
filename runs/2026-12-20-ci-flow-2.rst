CI flow 2
=========

``make ci-flow`` from an empty ``ci`` variant, RTL of commit cf0e346, four cores per
step, on a machine shared with other runs: 16 minutes, every check passed.

.. code-block:: text

   check_place: PASS                                    (tile, 3_place)
   check_floorplan: txdfe_tile: 12337 passed, 0 failed
   SIGNOFF PARTIAL txdfe_tile (not signed off): 5 passed
   SIGNOFF PARTIAL txdfe_top (not signed off): 4 passed (synthesised netlist)
   check_place: PASS                                    (top, 2_floorplan)
   check_floorplan: txdfe_top: 62891 passed, 0 failed
   real	16m0.635s

Since CI flow 1 the checks after the tile's placement run side by side (``make -j 4``,
two cores each), and the top is floorplanned and held to its macro, pin, grid and
constraint checks. Two faults showed on the way:

* Under ``make -j`` the flow's own make ran its floorplan steps in parallel and stopped
  (``No rule to make target .../2_1_floorplan.sdc``), because a step leaves its SDC as a
  side effect. The flow's make now always runs with ``-j1``.
* On a floorplan the supply check flagged the tie cells that the flow parks at the
  tiles' pins before placement (``PSM-0039 Unconnected instance``). On a floorplan the
  grid is now checked without instances (``check_power_grid -floorplanning``); the
  instances' own supply pins are still checked.

A first attempt also failed in the top's synthesis on a ``mem.json`` that another run
in the same ``ci`` folder was writing at the same moment. CI's folder must not be shared
with a second run.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - tile synthesis
     - 3 min
   * - tile floorplan, taps, grid
     - about 2 min
   * - tile placement (global 1 min 40 s, resize 1 min, detailed 53 s, pins and hooks)
     - about 5 min
   * - checks, early sign-off, tile views, top synthesis and floorplan, side by side
     - about 5 min

The tile's placement without timing-driven global placement ends at -109.7 ps, which
CI does not judge; the runs of record use timing-driven placement.
