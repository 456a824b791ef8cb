Tile route trial
================

A trial of the stock clock tree and router on a copy of tile placement 1 (RTL as of 17:05, one commit before the
cadence check; not a run of record), to learn what the back end will ask of the tile. It ran ORFS's ``cts`` and
``route`` steps unchanged on 4 cores, with the tile's SDC read again after the tree.

.. code-block:: text

   4_1_cts:   worst slack max -3.12   worst slack min -23.60
   5_1_grt:   Total  1060651  247488  23.33%   0 / 0 / 0   (resource, demand, usage, overflow)
   5_1_grt:   worst slack max 0.04
   5_2_route: Number of violations = 10576, 1383, 949, 23, 5, 5, 0 by iteration
   5_2_route: Total wire length = 147225 um, Total number of vias = 400423, 1:58:17 on 4 cores, 12.7 GB

   report_clock_skew (after global route)
    441.47 source latency u_interp.product_valid_q$_DFF_P_/CLK ^
   -176.94 target latency u_interp.u_gate_sum.u_icg/CLK ^

The tile routes on M1 to M5 at 58% utilization with no overflow and a quarter of the routing resource in use, and the
detailed router ends clean. Setup holds after global route. The stock tree is the problem: it balances the gated and
free branches by inserting delay buffers at the root (``delaybuf_*``), so registers see up to 441 ps of insertion
delay against the tile's budget of 230 ps, and hold at the fast corner misses by 23.6 ps after the tree.

For the tile's tree of record we will set the clock wire model to M5 (``set_wire_rc -clock -layer M5``), build from
larger buffers, and keep the clock gates' fan-in short instead of padding the free branches, then measure insertion
and skew against the budget. Not checked here: signoff's timing, the shift mode, antennas beyond the router's own
report, GDS and the abstract of a routed tile.
