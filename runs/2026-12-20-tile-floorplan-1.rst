Tile floorplan 1: power grid on M4
==================================

The first tile floorplan (RTL of 17:05, 37,200 cells) stopped in the power grid step.
The plan asks for M1 and M2 rails with M4 and M5 straps. With M4 straps of 0.12 um
(the narrowest width above one track that the layer allows), pdngen could not drop
the rails' via stacks from M2 to M5 within about half a micron of each M4 strap:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 2.1510) - (97.2000, 3.2490) on M2 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Moving the straps between rails, or onto a rail of their own net, left the same
bands of unconnected rails. A scratch run of the grid alone on the tapcell database
showed that the stacks fail only against wide M4 shapes: one-track (0.024 um)
straps midway between two rails left no channel.

The tile grid now uses one-track M4 straps in VDD and VSS pairs every 2.7 um, between
rails, and 0.12 um M5 straps every 5.4 um, which are the tile's supply pins. The
rails connect to M5 at every M5 strap, and the M4 straps tie the M5 straps together
across the tile.

.. list-table::
   :header-rows: 1

   * - M4 straps
     - rails left unconnected
     - result
   * - 0.12 um, pitch 5.4 um, across rails
     - 4 of every 20
     - PDN-0179
   * - 0.12 um, pitch 5.4 um, between rails
     - 3 of every 20
     - PDN-0179
   * - 0.12 um, pitch 5.4 um, over same-net rails
     - 4 of every 20
     - PDN-0179
   * - 0.024 um, pitch 2.7 um, between rails
     - 0
     - grid built

Not checked yet: the static drop of this grid, which comes with the routed tile.
