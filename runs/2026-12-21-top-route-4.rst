Top placement, chains and routing, second pass
==============================================

The first top routing (top-route-2) left 12,362 violations after the detailed router's first pass. Its placement had
packed the APB slave, the NCO registers and the loaders into the middle channel over columns 0 to 2, under both
H-trees and the configuration buses. This pass keeps the RTL (commit cf0e346), the floorplan, the tile views of the
signed-off tile (txdfe_tile-4) and the hand-placed tree, and changes three things in the top's flow.

Placement density
-----------------

Cell area in 20 um bins along the middle channel (12 um high) on the database being routed:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-2 (density 0.65)
     - top-place-5 (density 0.35)
   * - densest bin, x = 240 to 260 um
     - 0.71
     - 0.32
   * - bins above 0.5
     - 7
     - 0

At 0.35 the logic spreads along columns 0 to 3 of the channel and into the vertical channel beside column 1.

Scan chains grouped by clock net
--------------------------------

The first run with the lower density (top-route-3) still overflowed in global routing at x = 185 to 207 um, and
1,481 hold buffers came out of the repair after the tree, 942 of them on SI pins of the NCO registers in that spot.
The pclk chain had been stitched by location alone, so it hopped between the NCO registers' 32 gated branches at
almost every flop, and the builder does not balance gated branches against each other. With ``SCAN_GROUP_BY_CLOCK``
the stitcher keeps the flops of each clock net together (serpentine inside the group, the groups in serpentine order
of their centres):

.. code-block:: text

   top-route-3:  [INFO RSZ-0046] Found 1408 endpoints with hold violations.
                 [INFO RSZ-0032] Inserted 1481 hold buffers.
   top-route-4:  [INFO RSZ-0046] Found 660 endpoints with hold violations.
                 [INFO RSZ-0032] Inserted 96 hold buffers.

Hold after the tree stays at -60.9 ps on one port register hop (``u_port_in.puncture_index[8]``, SI) whose leaf net
runs 100 um along the east end, and is left to the ECO.

Repair after global routing
---------------------------

The flow's repair after global routing stalled on hold in top-route-2, so the top now runs its own
(flow/scripts/top_grt_repair.tcl): slew and capacitance with 10% margin, then setup with 5 ps, inside one incremental
route. Global routing needed 25 of its 30 extra iterations and ended with no overflow (8.27% of the resource). The
repair found 250 slew and 32 capacitance misses, mostly on the enables of the clock-gate copies that the tree script
places in each column, and inserted 646 buffers. Setup repair left one SRAM write-data pin at -13.6 ps.
