Tile placement 2
================

The tile at commit 902b6d1, the first committed RTL with every unit in place, frozen
for the run under build/flow/rtl_902b6d1. Settings as in tile placement 1, with two
changes from what that run and the top's taught: the tile's side is now rounded to one
row (0.27 um) instead of 1.08 um, and every scan port gets a buffer of its own beside
its pin, so that no chain end drives a port across the block.

.. code-block:: text

   tile_size: 5440.6 um2 of cells (4209 flops as SDFH), core 96.93 um square, die 99.09 um
   scan_stitch: chain  0:  2105 elements
   scan_stitch: chain  1:  2104 elements
   check_place: slow_setup_wns       54.7 ps
   check_place: fast_hold_wns         1.0 ps
   check_floorplan: txdfe_tile: 12337 passed, 0 failed

The worst setup path now starts at the stream control's first-sample register
(``u_stream.first_q``, fanout 19) and ends at the notch's u register
(``g_section[0].u_notch.u_im_q[0]``) after 18 cells, 54.7 ps inside the cycle. The
mixer-to-interpolator paths of placement 1 no longer lead.

.. list-table::
   :header-rows: 1

   * - figure
     - placement 1 (17:05)
     - placement 2 (902b6d1)
   * - synthesised cells
     - 37,162
     - 39,057
   * - flops
     - 4,199
     - 4,209
   * - die (um)
     - 98.28
     - 99.09
   * - utilisation at floorplan
     - 56.8%
     - 57.9%
   * - placed cells, area (um2)
     - 35,877, 5,194
     - 37,311, 5,345
   * - Vt mix R / L / SL, placed
     - 81.6 / 5.7 / 12.7%
     - 75.6 / 5.6 / 18.8%
   * - setup WNS / TNS at SS (ps)
     - +8.4 / 0
     - +54.7 / 0
   * - hold WNS at FF (ps)
     - +0.8
     - +1.0

``signoff run signoff/txdfe_tile.toml --early`` on this database passed lock, placement
(taps), exceptions, constrained and sdc (SIGNOFF PARTIAL). A second placement from the
same inputs gave the same database, byte for byte.

Not checked here: clock tree, routing and the shift mode's timing.
