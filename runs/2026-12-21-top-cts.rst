Top clock tree
==============

The top's tree is built by flow/scripts/top_clock_tree.tcl before the tree builder and balanced by
flow/scripts/top_clock_balance.tcl after it, on the top placed with the routed tile's views (top-place-4, RTL of commit
cf0e346). A buffer at the south-centre ``clk`` pin drives a trunk up the channel between columns 3 and 4 to the middle
channel, which then carries two H-trees: one with a tap at the mouth of each vertical channel, driving the clock pins
of the two tiles of that column, and one 2.16 um above it for the top's own registers. The register tree ends in a
branch for each column's modem strip, DAC strip and core registers, and each clock gate gets a branch of its own, copied
once for each further column that its registers reach. The builder makes only the branches (``-clk_nets``), so the
trunk is not buffered again. The SRAM clock pins hang on the register tree.

The register branches must be clocked at the tile flops' mean arrival, which is the tile pins' arrival plus the tile's
own mean insertion (237.4 ps at SS with OCV from the routed tile, run tile-route-1). The balancing script measures one
padding buffer (BUFx12f LVT, 16.7 ps) and pads each branch to that target.

.. code-block:: text

   top_clock_tree: 37 trunk nets, 8 taps, 43 branches, 33 gate copies, 101 nets for the builder
   top_clock_balance: tile pins at 332.4 ps, registers wanted at 569.8 ps, 16.7 ps a delay buffer
   top_clock_balance: 139 delay buffers, clk branches within +8.0 ps of the tile flops
   worst slack max 3.71
   worst slack min 14.52

The stock tree on the same kind of database (the flow's own ``clock_tree_synthesis`` with the SLVT buffer list) could
not be repaired: the tiles and SRAMs went on a macro tree whose arrivals spread over 108 ps at the tile pins (360 to
468 ps), the DAC strip's registers spread over 258 ps, and hold repair stopped with ``RSZ-0060 Max buffer count
reached`` after 7,076 buffers with hold still at -95.5 ps.

.. list-table::
   :header-rows: 1

   * - figure (SS, placement estimates)
     - stock tree
     - hand-placed tree
   * - tile clock pins, mean (spread)
     - 424.0 ps (108.1 ps)
     - 335.2 ps (2.0 ps)
   * - top registers, mean (range)
     - 729.0 ps (658.6 to 936.0)
     - 599.0 ps (571.4 to 639.0)
   * - after timing repair
     - failed (RSZ-0060)
     - setup +10.9 ps, hold +13.5 ps

The comparison columns come from a development copy of an earlier top placement with tile views from the tile's
clock tree before routing, so its targets differ from the run of record above. The trunk's wide rule on M6 and M7
(0.16 um wide) stopped global routing with ``GRT-0228``, so the trunk nets carry double spacing only. The tile pins
arrive at 332 ps against the top's 330 ps share on placement estimates. Routed figures are in the top's sign-off run.
