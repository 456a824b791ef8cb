Top placement 2
===============

The top at commit 902b6d1, frozen under build/flow/rtl_902b6d1, on the views of tile
placement 2 (3_place, ideal clocks). The outline follows from the 99.09 um tile:
936.79 x 232.20 um, column pitch 109.296 um (channels of 10.21 um), middle channel
11.93 um. Scan ports now have buffers of their own, and the func ``scan_out`` budget is
cut by a setup false path that the SDC applies only once the chains are stitched.

.. code-block:: text

   top_floorplan: die 936.792 x 232.200 um
   scan_stitch: chain 16:    57 elements
   scan_stitch: chain 17:   943 elements
   check_place: slow_setup_wns      -79.0 ps
   check_place: slow_setup_tns    -4424.9 ps
   check_place: fast_hold_wns        -0.3 ps
   check_floorplan: txdfe_top: 62955 passed, 0 failed

The top misses the placement target of -47 ps. Every path below -47 ps starts at the same
register and ends at a DAC register's D pin through its reset gate:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - cells after the register
     - slack (ps)
   * - ``g_radio[1].u_loader.rst_q``
     - ``u_port_out.dac_sample[1339]``
     - 12: INVx4, BUFx6f, 7 x BUFx24 and BUFx6f in a row, BUFx24, AND2x2
     - -79.0
   * - same
     - ``u_port_out.dac_sample[1340..1343]``
     - same
     - -79.0 to -78.7

Synthesis merges the loader's reset register with the DAC strip's (both take
``tile_rst_n`` the same way), so one register at the east end drives the resets of all
1,344 DAC registers along the south edge, and placement buffers it as a chain. The logic
is two cells deep; the cycle goes to 930 um of wire. With the registers kept apart
(hierarchical synthesis, see the run of that name) the same kind of path came to -21 ps.
A ``keep`` on each unit's reset register, or a reset register per DAC lane group in
``txdfe_port_out``, removes it from the RTL side.

.. list-table::
   :header-rows: 1

   * - figure
     - placement 1 (17:05)
     - placement 2 (902b6d1)
   * - flops
     - 3,891
     - 3,917
   * - placed cells, area (um2)
     - 17,993, 2,695
     - 17,915, 2,712
   * - Vt mix R / L / SL
     - 67.3 / 26.6 / 6.1%
     - 65.5 / 27.7 / 6.9%
   * - setup WNS / TNS at SS (ps)
     - -45.2 / -1,915
     - -79.0 / -4,425
   * - hold WNS at FF (ps)
     - -3.4
     - -0.3

``signoff run signoff/txdfe_top.toml --early`` passed lock, placement (taps), sdc,
constrained and exceptions on this database and on the synthesised netlist (SIGNOFF
PARTIAL). The APB, NCO registers and loaders were placed in the middle channel over
columns 0 to 3 rather than in the end regions, since nothing holds them there yet.

Not checked here: clock tree (the tiles' views carry no insertion delay yet), routing
and the shift mode's timing.
