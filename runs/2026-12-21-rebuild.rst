Both levels rebuilt from the checkout, and the top's third routing pass
======================================================================

The build folder of the earlier runs was lost with its machine, so both levels were built again from the checkout on a
new one: the tile from RTL to its signed-off GDS and views (``make tile-abstract NUM_CORES=14``), then the top
(``make top-route NUM_CORES=10``, whose detailed routing was restarted on 14 threads once the tile's sign-off run had
finished).

Tile: the same result
---------------------

The tile's RTL and flow are those of run txdfe_tile-4, only the thread count differs (14 for every stage). The run
repeats the earlier result to the figure:

.. code-block:: text

   5_2_route     [INFO DRT-0199]   Number of violations = 0.       (35 min 29 s on 14 threads)
   7_eco         eco: before   worst slack max -9.76   worst slack min 10.08
                 [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
                 eco: 76 nets to route again
   abstract      tile clock insertion at SS: mean 237.7 ps, min 216.3, max 256.0

Its full sign-off run, txdfe_tile-5 (``signoff run signoff/txdfe_tile.toml --record -j 5``, 40 minutes beside the
top's flow), says ``SIGNOFF PASS txdfe_tile: 26 passed``, with every recorded figure equal to txdfe_tile-4's: setup
+6.288 ps, hold +10.046 ps, 15.071 mW, 5,657.1 um2 of cells, 146,810 um of wire. runs/signoff.csv is unchanged by its
``--record``.

Top: RTL change and rebuild
---------------------------

The top's RTL changes in one place, after the freeze and for the reason that top-route-4's flat timing gave
(runs/2026-12-21-top-route-4.rst, Checks on this database): the coefficient SRAM's write-data register loads only
in its radio's grant cycle, so that synthesis no longer merges the two radios' registers into one set. The top's
function checks (``signoff run --only lock,design,bench,coverage,mutants,goals``) pass on the changed RTL: bench 14 of
14, coverage 3 of 3, mutants 2 of 2.

On 10 threads the top took 25 minutes from synthesis to the end of global routing:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 1 min 16 s
     -
   * - floorplan, macros, taps, grid
     - 2 min 8 s
     -
   * - placement
     - 10 min 16 s
     - 18 chains of 81 to 943 top elements, grouped by clock net
   * - tree and its repair
     - 3 min 16 s
     - 237 delay buffers, branches within +13.8 ps of the tile flops; 2,332 hold buffers; setup +4.5 ps, hold +15.0 ps
   * - global route and repair
     - 7 min 2 s
     - no overflow (7.12% of the resource); 41 slew and 1 capacitance misses, 59 buffers; setup -42.7 ps, hold -33.4 ps
       on global-route parasitics

Hold after the tree
-------------------

The hold repair after the tree found 636 endpoints, nearly all on the modem port registers' D pins
(``u_port_in.sample[*]``, ``puncture_index[*]``, ``packet_start[*]``), starting at -70.5 ps, and inserted 2,332 hold
buffers to bring every endpoint to +15.0 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 636 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -70.536 | -17179.709 | u_port_in.puncture_index[4]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 2332 hold buffers.
   worst slack max 4.52
   worst slack min 15.00

The port budgets are set against the registers' mean clock arrival, about 570 ps at SS, and a port register is clocked
on its branch's late arrival, 5% above, while the input path from the pin is a buffer or two. Each modem input bit
therefore needs 50 to 70 ps of delay ahead of its register. The earlier pass (top-cts-2) had listed 660 endpoints but
inserted only 96 buffers; its logs went with the lost build folder, so the difference is not explained here.

Flat timing on the globally routed top
--------------------------------------

Flat timing (our own check, ``make flat-timing-slow flat-timing-fast`` with ``STA_TOP_ODB`` at 5_1_grt.odb, the
signed-off tile's netlist and parasitics in all 16 copies, the top's nets at placement estimates, propagated clocks,
one thread, 30 minutes a corner):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS, TNS
     - -257.3 ps, -596.0 ps
     - +13.1 ps
   * - hold WNS
     - +33.3 ps
     - +8.9 ps
   * - insertion, skew (limit 590 ps, 100 ps)
     - 599.9 ps, 60.5 ps
     - 427.9 ps, 53.0 ps
   * - tile trees (share 230 ps), top tree (share 330 ps)
     - up to 252.4 ps, 313.5 ps
     - up to 168.5 ps, 230.9 ps
   * - port strips, loaders, SRAMs from the tile flops' mean (limit 30 ps)
     - 22.2, 19.7, 52.7 ps
     - 22.1, 28.3, 47.5 ps

The write-data path is gone from the list. The setup misses are now all on the reset register ``u_reset.tile_rst_n``,
which drives the ``rst_q`` register of every tile: -257.3 ps to tile 14, -219.5 ps to tile 12, -109.9 ps to tile 10
and -9.3 ps to tile 15. The register sits at the west end (x = 88 um, read from 5_1_grt.odb), its net climbs to the
north channel and runs east through three buffers to a BUFx24 at x = 367 um, which alone drives the reset pins of
tiles 6, 8, 10, 12 and 14, spread over 440 um (80.7 fF). The estimate of that last segment to tile 14 is 629 ps:

.. code-block:: text

     5   80.7   25.3   89.4  922.1 v place8768/Y (BUFx24_ASAP7_75t_L)
     1    0.9   58.3  629.2 1551.3 v g_chain[14].u_tile/hold4845/Y (BUFx2_ASAP7_75t_R)
                10.9    0.1 1650.5 v g_chain[14].u_tile/rst_q$_DFF_P_/D (SDFHx4_ASAP7_75t_R)
                            -257.3   slack (VIOLATED)

Placement estimates give every net the platform's one signal resistance, while the router takes long nets to M6 and
M7; the routed figure comes with sign-off's extraction. On the same kind of estimate the same path read -66.4 ps in
the first pass (top-route-2), so the register's place or its buffering has moved for the worse in this placement; the
fix in the RTL stays the one listed under Open in the README, a reset register stage per column.

Hold holds at both corners, and the scan hop that missed by 49.8 ps in top-route-4 (``puncture_index[8]`` SI) now
meets it, after the hold repair at the tree. The SRAMs' clock pins, which hang on the register tree, sit 52.7 ps
behind the tile flops' mean, against 30 ps.

Detailed routing
----------------

Detailed routing started on 10 threads beside the tile's sign-off run and was restarted on 14 once that had finished
(the restart lost its first 6 minutes). Iteration times include a CI run at the lowest priority during iterations 1
and 2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8620.    (iteration 0, 56 minutes)
   [INFO DRT-0199]   Number of violations = 1292.    (iteration 1, about 70 minutes)
   [INFO DRT-0199]   Number of violations = 714.
   [INFO DRT-0199]   Number of violations = 42.

The fifth pass (iteration 4) stood at 70% with 8 violations from 16:42 to about 16:58, on one thread, on one
worker's region, and was at 90% with 5 violations at 17:01. Wire length was 540,344 um with 221,039 vias after
iteration 3 (top-route-4: 620,728 um and 238,611 vias at the end). This record closes there, before fill, the final
report and GDS: this pass has no routed database, no routed layout picture and no sign-off run, and none of its
figures above is a sign-off figure.

The top's cells after global routing (runs/2026-12-21-top-route-5-grt.png, drawn by flow/scripts/place_picture.py
from 5_1_grt.odb): the APB, NCO and loader logic lies along the middle channel over columns 0 to 3 and in the west
end beside radio 0's SRAM, and the port strips run along the north and south edges.

What this pass leaves for the next
----------------------------------

* The top's ``signoff run`` on a routed database (with drc left to a run of its own once the rest passes, since at a
  top it takes most of the time), then the ECO on the routed database and the own checks on sign-off's parasitics.
* The reset register stage per column, which the flat timing above calls for, and the SRAMs' clock pins moved onto
  a branch balanced to the tile flops' mean.
* The cost of the modem port hold repair (2,332 buffers); its effect on detailed routing around the port strips has
  not been measured.
