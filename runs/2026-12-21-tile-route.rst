Tile routing, first sign-off run and ECO
========================================

The tile of record (RTL of commit cf0e346, clock tree CTS 1) was routed on M2 to M5 with the flow's router on 8 cores.
Global routing used 23.3% of the resource with no overflow, and setup met after its repair (+1.9 ps at SS, 33 hold
buffers for the 15 ps margin). Detailed routing took 58 minutes and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11064.   (iterations 0 to 4)
   [INFO DRT-0199]   Number of violations = 1290.
   [INFO DRT-0199]   Number of violations = 790.
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 148144 um.   Design area 5693 um^2 61% utilization.

The first full sign-off run (txdfe_tile-1, 51 minutes with 4 jobs) failed on four checks:

.. code-block:: text

   FAIL  structure    fail unread_input: 16 unread inputs not listed under [[allow]]: cfg_data[48], ...
   FAIL  electrical   fail slew/func/FF: 15 pins over; worst _53006_/B 0.3375 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.009764 ns, g_section[0].u_notch.y_re_q[12] to qy_sum_re_q[14]; 3 of 8437 endpoints miss
   ERROR record       runs/signoff.csv has no row for txdfe_tile

The setup miss is one notch loop path in which an RVT ``AND3x1`` takes 172 ps behind a ``BUFx10`` that drives 53
loads with a slow edge, and the slew misses are at the fast corner, whose Liberty limit (320 ps) is tighter than the
slow corner's and which the flow's repair does not check. The unread inputs are the configuration bus bits 63 to 48,
which no beat format uses, so they are listed under ``[[allow]]`` with that reason. The run also passed equivalence,
LVS, DRC, routing, grid, IR (VDD and VSS fed over their 18 M5 pin shapes), power, gate-level simulation, coverage and
mutants.

An ECO on the routed database (flow/scripts/eco.tcl, make stage ``7_eco``) reads the flow's SPEF at both corners,
repairs slew and capacitance with 15% and 10% margin, then setup, then hold only where it misses, reroutes the nets
of every new, moved or resized cell and places fill again. The first attempt also repaired hold to the flow's 15 ps
margin: it added 172 hold buffers and rerouted 989 nets, and then stopped on ``EST-0005`` after routing, before writing
the database, so we dropped the hold margin from the ECO. The second attempt:

.. code-block:: text

   eco: before   worst slack max -9.76   worst slack min 10.08   tns max -20.98
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: 76 nets to route again
   [INFO DRT-0199]   Number of violations = 547, 156, 155, 0.

Four buffers on the slow nets fixed both the slew and the setup miss. The second sign-off run (txdfe_tile-2) then
failed LVS on exactly the four new nets:

.. code-block:: text

   FAIL  lvs   fail opens: 4 of 39963 nets open: net5154 (_53006_/B on M1 at 20.897 63.566 um does not reach
               _50254_/B), net5153, net5152, net5155

The script had started the incremental global route after the repair, so the router never saw the split nets: the
loads kept the old net's wires and the new nets got none, and the detailed router's clean report did not show it. The
third attempt starts the incremental global route before any edit, from the tile's unrepaired database and its own
final report. The ECO's detailed routing takes about 30 minutes on 6 cores, because every iteration checks the whole
tile.

The pictures are the flow's own, of the final tile after the ECO: routing (2026-12-21-tile-route-routing.png), the
global-route congestion map (2026-12-21-tile-route-congestion.png) and the worst path
(2026-12-21-tile-route-worst_path.png). The congestion is highest over the interpolator's partial sums along the south
edge, where the DAC lane leaves the tile, and stays below overflow everywhere.

The third attempt inserted the same four buffers and rerouted the same 76 nets to no violation (649, 159, 156 and 0
by iteration), and ``signoff run --only lvs`` on its GDS passes. Its full sign-off run is txdfe_tile-3.

The fourth full run, txdfe_tile-4 on the third ECO, says ``SIGNOFF PASS txdfe_tile: 26 passed`` (38 minutes with 6
jobs, figures recorded with ``--record``). Run txdfe_tile-3 had been stopped after its timing checks, which passed
but failed on the pending rows that still listed them.

.. list-table::
   :header-rows: 1

   * - figure
     - txdfe_tile-1 (routed)
     - txdfe_tile-4 (after the ECO)
   * - setup WNS at SS
     - -9.8 ps (3 endpoints)
     - +6.3 ps
   * - hold WNS
     - +10.1 ps
     - +10.0 ps
   * - fast-corner slew misses
     - 15 pins
     - none
   * - cells, cell area
     - 40,316, 5,656 um2
     - 40,320, 5,657 um2
   * - verdict
     - FAIL
     - PASS
