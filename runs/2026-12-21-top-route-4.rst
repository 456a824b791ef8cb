Top placement, chains and routing, second pass
==============================================

The first top routing (top-route-2) left 12,362 violations after the detailed router's first pass. Its placement had
packed the APB slave, the NCO registers and the loaders into the middle channel over columns 0 to 2, under both
H-trees and the configuration buses. This pass keeps the RTL (commit cf0e346), the floorplan, the tile views of the
signed-off tile (txdfe_tile-4) and the hand-placed tree, and changes three things in the top's flow.

Placement density
-----------------

Cell area in 20 um bins along the middle channel (12 um high), on the placed database of each run:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-2 (density 0.65)
     - top-route-3 (density 0.35)
   * - densest bin, x = 240 to 260 um
     - 0.71
     - 0.32
   * - bins above 0.5
     - 7
     - 0

At 0.35 the logic spreads along columns 0 to 3 of the channel and into the vertical channel beside column 1. The
placement of record (top-place-5, the same density with the chains below) is in runs/2026-12-21-top-place-5.png.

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

Detailed routing
----------------

Detailed routing ran on 12 threads (shared with three threads of checks for part of the time) and ended clean after
195 minutes, with no antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9031.    (iteration 0, 71 minutes)
   [INFO DRT-0199]   Number of violations = 1134.    (iteration 1, 81 minutes)
   [INFO DRT-0199]   Number of violations = 651.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 620728 um.   Total number of vias = 238611.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-2
     - top-route-4
   * - global route, resource used
     - 7.67%, no overflow
     - 8.27%, no overflow
   * - violations after iteration 0
     - 12,362 (102 minutes)
     - 9,031 (71 minutes)
   * - end of detailed routing
     - stopped in iteration 1 (8,902 at 30%)
     - 0 after 7 iterations (195 minutes)

Checks on this database
-----------------------

The netlist after global routing is the routed one (detailed routing changes no cell), so the scan shift and
four-state checks ran on 5_1_grt.odb with the signed-off tile in every copy: 18 of 18 chains pass (611 s), and the
DAC lanes and APB outputs are known after reset as before (302 s).

Flat timing at SS with the signed-off tile and this database's placement estimates (a check of our own, not
sign-off) misses setup by 143.8 ps. The path runs from ``g_radio[1].u_coef_ram.ram_write_data`` to radio 0's SRAM at
the other end of the die: synthesis merged the two radios' write-data registers, which hold the same APB data, into
one set that now drives both SRAMs. Hold misses by 49.8 ps on one scan hop (``puncture_index[8]`` SI, above), and the
tree's figures over both levels are 614.5 ps of insertion and 109.3 ps of skew, with the strips up to 67.3 ps, the
loaders 42.0 ps and the SRAMs 66.5 ps from the tile flops' mean. These were not repaired in this pass.
