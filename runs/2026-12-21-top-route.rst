Top routing
===========

The top after its clock tree (top-cts-1), on the views of the routed tile, RTL of commit cf0e346. The top routes
signals on M2 to M7, with clocks on M4 and up, over 16 tiles that block M1 to M5.

First attempt (top-route-1). Global routing at the platform's 25% derating needed all 30 extra iterations (18 minutes)
to remove its overflow, and the flow's repair after it then failed:

.. code-block:: text

   [INFO RSZ-0034] Found 135 slew violations.
   [INFO RSZ-0038] Inserted 242 buffers in 127 nets.
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
   [ERROR GRT-0116] Global routing finished with congestion.

   violation type: Horizontal congestion   capacity:20 usage:21 overflow:1
   bbox = (246.8100, 121.4100) - (247.3800, 121.9800)   (five such gcells, x = 245 to 247 um)

All five overflowing gcells lie in the middle channel above column 2, where both clock H-trees, the ``pclk`` tree and
the NCO registers meet. The congestion maps of the 30 iterations show the same spot, and the rest of the die stays
well below capacity (7.7% of the resource in use).

Second attempt (top-route-2). The top derates 18% in ``PRE_GLOBAL_ROUTE_TCL``, as the router suggested. Global routing
again needed its extra iterations and then reached zero overflow. The flow's repair after global routing stalled: hold
repair added one buffer per iteration for more than 500 iterations with the worst endpoint unchanged:

.. code-block:: text

      520 |       0 |     488 |            0 |    +0.0% | -31.475 | -1091.466 | g_radio[0].u_loader.nco_pending$_SDFF_PN0_/SI

The path is a scan hop from ``u_port_out.dac_sample[206]`` straight to the SI pin of its neighbour on another leaf of
the same branch. After the tree it had +10.2 ps of hold slack at FF on placement estimates, and global-route
parasitics put the two leaves 41 ps further apart. We stopped that run and routed without the repair
(``SKIP_INCREMENTAL_REPAIR``), leaving the remaining setup and hold misses to an ECO on the routed database, the way the
tile was closed.

.. code-block:: text

   Total   13406591   1028644   7.67%   0 / 0 / 0      (global route, 18 minutes)
   [INFO DRT-0199]   Number of violations = 12362.   (detailed route, iteration 0, about 100 minutes)

The detailed router's first iteration took about 100 minutes on 8 cores, shared with the tile's ECO and sign-off runs,
and left 12,362 violations. We stopped it in its second iteration (8,902 violations at 30%), because it could not
finish in time for a sign-off run, so the top has no routed database, GDS or sign-off run yet. Making the middle channel less crowded (the NCO registers and the APB slave in
the west end, as the plan puts them, and the register H-tree off the tile tree's tracks) is the first change to judge at
global route before the next attempt.

``signoff run --early`` on the globally routed top (5_1_grt.odb, with the signed-off tile's views) passes lock,
placement, exceptions, constrained and sdc (21,528 timed endpoints, 10 exceptions). Flat timing over both levels on this
database, with the signed-off tile in all 16 copies and placement estimates at the top, is in the README and in
signoff/pending.
